#!/usr/bin/env python3
"""Two revisions' pin-order views, pin by pin: edge, order along the edge, layer and position."""

import sys

FIELDS = ("edge", "order", "layer", "x", "y")


def read_pins(path):
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: no pin line: {line.strip()}")
            name, edge, order, layer, x, y = words
            if name in pins:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            pins[name] = {"edge": edge, "order": int(order), "layer": layer, "x": float(x), "y": float(y)}
    if not pins:
        raise ValueError(f"{path}: no pins")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pin_order.py BASE_PINS FINAL_PINS")
    try:
        first, second = (read_pins(path) for path in sys.argv[1:])
    except (OSError, ValueError) as error:
        print(f"PIN ORDER COMPARE FAIL: {error}")
        sys.exit(1)

    differences = []
    for name in sorted(first.keys() - second.keys()):
        differences.append(f"{name} is only in {sys.argv[1]}")
    for name in sorted(second.keys() - first.keys()):
        differences.append(f"{name} is only in {sys.argv[2]}")
    for name in sorted(first.keys() & second.keys()):
        for field in FIELDS:
            if first[name][field] != second[name][field]:
                differences.append(f"{name} {field} {first[name][field]} against {second[name][field]}")

    for difference in differences:
        print(f"FAIL pin order: {difference}")
    if differences:
        print(f"PIN ORDER COMPARE FAIL: {len(differences)} differences")
        sys.exit(1)
    print(f"PIN ORDER COMPARE PASS: {len(first)} pins with the same edge, order, layer and position")


if __name__ == "__main__":
    main()
