#!/usr/bin/env python3
"""The pin-order view against the required order of the south and north edges."""

import fnmatch
import sys

LANES = ["d", "v", "h", "a"]
SOUTH = (["tu_valid", "tu_ready", "tu_tile_start", "tu_last", "tu_comp*"]
         + ["tu_a*", "tu_h*", "tu_v*", "tu_d*"]
         + [group for lane in LANES for group in (f"rd_{lane}_*", f"cl_{lane}_*")]
         + ["ahb_*"])
NORTH = ["clk", "rst_n", "scan_*", "hclk", "hresetn"]
ORDERS = {"south": SOUTH, "north": NORTH}
LAYERS = {"M5", "M7"}


def rank(name, order):
    base = name.split("[")[0]
    for index, pattern in enumerate(order):
        if fnmatch.fnmatchcase(base, pattern):
            return index
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_pin_order.py PIN_FILE")
    pins = []
    try:
        with open(sys.argv[1]) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("#") or not line.strip():
                    continue
                try:
                    name, edge, order, layer, x, y = line.split()
                    pins.append((name, edge, int(order), layer, float(x)))
                except ValueError:
                    print(f"PIN ORDER FAIL: line {number} is no pin: {line.strip()}")
                    sys.exit(1)
    except OSError as error:
        print(f"PIN ORDER FAIL: cannot read the pin file: {error}")
        sys.exit(1)
    problems = []
    if not pins:
        problems.append("no pins")
    for name, edge, *_ in pins:
        if edge not in ORDERS:
            problems.append(f"{name} is on the {edge} edge")
    counts = {}
    for edge, order in ORDERS.items():
        placed = sorted((pin for pin in pins if pin[1] == edge), key=lambda pin: pin[4])
        counts[edge] = len(placed)
        previous = -1
        for position, (name, _, listed, layer, _) in enumerate(placed):
            found = rank(name, order)
            if found is None:
                problems.append(f"{name} does not belong on the {edge} edge")
                continue
            if found < previous:
                problems.append(f"{name} is out of order on the {edge} edge")
            if listed != position:
                problems.append(f"{name} is listed at {listed} but lies at {position} on the {edge} edge")
            if layer not in LAYERS:
                problems.append(f"{name} is on {layer}")
            previous = max(previous, found)
    for edge, order in ORDERS.items():
        for pattern in order:
            if not any(pin[1] == edge and fnmatch.fnmatchcase(pin[0].split("[")[0], pattern) for pin in pins):
                problems.append(f"no pin {pattern} on the {edge} edge")
    for problem in problems[:20]:
        print(f"pin order: {problem}")
    if problems:
        print(f"PIN ORDER FAIL: {len(problems)} problems")
        sys.exit(1)
    print(f"PIN ORDER PASS: {counts['south']} south and {counts['north']} north pins in order on {' and '.join(sorted(LAYERS))}")


if __name__ == "__main__":
    main()
