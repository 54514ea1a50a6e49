#!/usr/bin/env python3
"""Scan chain view against the routed netlist: each chain traced from its scan_in port to its scan_out port."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = r"(\w+_ASAP7_75t_\w+)"
WIRE_CELLS = re.compile(r"^(BUF|HB|INV)")


def fail(message):
    print(f"SCAN VIEW FAIL: {message}")
    sys.exit(1)


def read_view(path):
    """Chain table and flop lists of the view: {index: (scan_in, scan_out, clock, flops, inversions, [(load, unload, name)])}"""
    chains = {}
    current = None
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields == ["protocol"]:
            section = "protocol"
        elif fields[0] == "chain" and fields[1:] == ["scan_in", "scan_out", "clock", "flops", "inversions"]:
            section = "table"
        elif fields[0] == "chain" and len(fields) == 2 and fields[1].isdigit():
            current = int(fields[1])
            if current not in chains:
                fail(f"{path} line {number}: chain {current} is not in the chain table")
            section = "flops"
        elif fields == ["position", "load", "unload", "instance"] and section == "flops":
            continue
        elif section == "protocol" and line.startswith("  "):
            continue
        elif section == "table" and len(fields) == 6 and fields[0].isdigit():
            index = int(fields[0])
            try:
                chains[index] = (fields[1], fields[2], fields[3], int(fields[4]), int(fields[5]), [])
            except ValueError:
                fail(f"{path} line {number} is no chain row: {line.strip()}")
        elif section == "flops" and len(fields) == 4 and fields[0].isdigit():
            members = chains[current][5]
            if int(fields[0]) != len(members) + 1:
                fail(f"{path} line {number}: position {fields[0]} follows {len(members)} in chain {current}")
            members.append((int(fields[1]), int(fields[2]), fields[3]))
        else:
            fail(f"{path} line {number} is not understood: {line.strip()}")
    if not chains:
        fail(f"{path} holds no chain")
    return chains


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    loads = defaultdict(list)
    drivers = {}
    cells = {}
    pins_of = {}
    aliases = defaultdict(list)
    ports = {"input": set(), "output": set()}
    for statement in text.split(";"):
        statement = statement.strip()
        declaration = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if high is None:
                ports[kind].add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[kind].add(f"{name}[{bit}]")
            continue
        alias = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)", statement)
        if alias:
            aliases[alias.group(2).lstrip("\\")].append(alias.group(1).lstrip("\\"))
            drivers[alias.group(1).lstrip("\\")] = ("assign", alias.group(2).lstrip("\\"))
            continue
        instance = re.match(CELL + r"\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if not instance:
            continue
        cell, name = instance.group(1), instance.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in
                re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance.group(3))}
        cells[name] = cell
        pins_of[name] = pins
        for pin, net in pins.items():
            if WIRE_CELLS.match(cell):
                if pin == "Y":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
            elif cell.startswith("SDFH"):
                if pin == "QN":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
            elif cell.startswith("ICG"):
                if pin == "GCLK":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
            else:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path} holds no ASAP7 cell")
    return cells, pins_of, loads, drivers, aliases, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--view", required=True)
    args = parser.parse_args()

    try:
        view = read_view(args.view)
        cells, pins_of, loads, drivers, aliases, ports = read_netlist(args.netlist)
    except OSError as error:
        fail(f"cannot read: {error}")

    # Forward from a net through buffers and inverters: the scan inputs and output ports that it reaches
    def reached(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports["output"]:
                found.append(("port", net, inversions))
            for alias in aliases.get(net, []):
                stack.append((alias, inversions))
            for name, pin in loads.get(net, []):
                cell = cells[name]
                if cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions))
                elif WIRE_CELLS.match(cell) and pin == "A":
                    stack.append((pins_of[name]["Y"], inversions + cell.startswith("INV")))
        return found

    # Back from a clock pin through the tree, buffers, inverters and clock gates, to a port
    def clock_root(net):
        inversions = 0
        for _ in range(200):
            if net in ports["input"]:
                return net, inversions
            driver = drivers.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, _ = driver
            cell = cells[name]
            if cell.startswith("ICG"):
                net = pins_of[name]["CLK"]
            elif WIRE_CELLS.match(cell):
                inversions += cell.startswith("INV")
                net = pins_of[name]["A"]
            else:
                return None, inversions
        return None, inversions

    scan_flops = {name for name, cell in cells.items() if cell.startswith("SDFH")}
    on_chains = set()
    problems = []
    for index, (scan_in, scan_out, clock, flops, inversions, members) in sorted(view.items()):
        if scan_in not in ports["input"]:
            problems.append(f"chain {index}: {scan_in} is no input port of the netlist")
            continue
        traced = []
        polarity = []
        count = 0
        net = scan_in
        end = None
        while True:
            found = reached(net)
            targets = [entry for entry in found if entry[0] == "flop" or entry[1].startswith("scan_out")]
            if len(targets) != 1:
                where = traced[-1] if traced else scan_in
                problems.append(f"chain {index}: after {where} the chain reaches {len(targets)} scan inputs "
                                f"or scan outputs ({', '.join(entry[1] for entry in targets[:3])})")
                break
            kind, name, steps = targets[0]
            count += steps
            if kind == "port":
                end = name
                break
            if name in on_chains or name in traced:
                problems.append(f"chain {index}: {name} is reached twice")
                break
            traced.append(name)
            polarity.append(count % 2)
            count += 1
            net = pins_of[name].get("QN")
        if end is None:
            continue
        on_chains.update(traced)

        # Against the view
        if end != scan_out:
            problems.append(f"chain {index}: the netlist's chain ends at {end}, the view's at {scan_out}")
        names = [member[2] for member in members]
        if len(traced) != flops or len(names) != flops:
            problems.append(f"chain {index}: {len(traced)} flops in the netlist, {flops} in the view's table and "
                            f"{len(names)} listed")
        for position, (ours, theirs) in enumerate(zip(traced, names), 1):
            if ours != theirs:
                problems.append(f"chain {index} position {position}: {ours} in the netlist, {theirs} in the view")
                break
        if count != inversions:
            problems.append(f"chain {index}: {count} inversions from {scan_in} to {end} in the netlist, "
                            f"{inversions} in the view")
        for position, (load, member) in enumerate(zip(polarity, members), 1):
            if member[0] != load:
                problems.append(f"chain {index} position {position}: load polarity {load} in the netlist, "
                                f"{member[0]} in the view")
                break
            if member[1] != (count - load) % 2:
                problems.append(f"chain {index} position {position}: unload polarity {(count - load) % 2} "
                                f"in the netlist, {member[1]} in the view")
                break
        roots = defaultdict(int)
        for name in traced:
            root, clock_inversions = clock_root(pins_of[name].get("CLK"))
            roots[(root, clock_inversions % 2)] += 1
        if list(roots) != [(clock, 0)]:
            listed = ", ".join(f"{root or 'no port'}{' inverted' if odd else ''} ({number})"
                               for (root, odd), number in roots.items())
            problems.append(f"chain {index}: its flops are clocked from {listed}, the view gives {clock}")

    missing = sorted(scan_flops - on_chains)
    if missing and not problems:
        problems.append(f"{len(missing)} scan flops of the netlist are on no chain, first {missing[0]}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        fail(f"{len(problems)} differences between {args.view} and {args.netlist}")
    print(f"SCAN VIEW PASS: {len(view)} chains and {len(on_chains)} flops of {args.view} as traced in {args.netlist}, "
          f"from each scan_in to its scan_out")


if __name__ == "__main__":
    main()
