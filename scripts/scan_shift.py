#!/usr/bin/env python3
"""Scan shift simulation: a pattern through every chain of a netlist, with cell models from Liberty."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

CHAINS = 17
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
RELEASES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with code {result.returncode}, see {log}")


def read_chains(path):
    chains = {}
    members = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            values = dict(zip(fields[::2], fields[1::2]))
            try:
                index = int(values["chain"])
                members = []
                chains[index] = (int(values["flops"]), int(values["inversions"]), members)
            except (KeyError, ValueError):
                fail(f"{path} line {number} is no chain header: {line.strip()}")
        elif len(fields) == 1 and line[0].isspace() and members is not None:
            members.append(fields[0].replace("\\", ""))
        else:
            fail(f"{path} line {number} is neither a chain header nor a flop: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, (flops, _, members) in chains.items():
        if len(members) != flops:
            fail(f"{path} gives chain {index} {flops} flops but names {len(members)}")
    return chains


# Chains as the netlist wires them: each scan flop's SI is followed back through buffers and inverters
# to a scan_in port or to the QN of the flop before it, and each scan_out likewise to the last flop.
def trace_chains(path, text):
    body = re.sub(r"//[^\n]*", "", text)
    drivers = {}
    scan_inputs = {}
    for statement in body.split(";"):
        statement = statement.strip()
        alias = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)", statement)
        if alias:
            drivers[alias.group(1).lstrip("\\")] = ("wire", alias.group(2).lstrip("\\"))
            continue
        instance = re.match(r"(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.DOTALL)
        if not instance:
            continue
        cell, name = instance.group(1), instance.group(2).lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in
                re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", instance.group(3))}
        if cell.startswith("SDFH"):
            scan_inputs[name] = pins.get("SI", "")
            drivers[pins.get("QN")] = ("flop", name)
        elif re.match(r"(BUF|HB|INV)", cell) and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = ("inverter" if cell.startswith("INV") else "wire", pins["A"])

    def source(net):
        inversions = 0
        for _ in range(1000):
            kind, value = drivers.get(net, ("", ""))
            if kind == "flop":
                return value, inversions
            if not kind:
                return net, inversions
            inversions += kind == "inverter"
            net = value
        fail(f"{path}: loop of buffers at {net}")

    following = {}
    for name, net in scan_inputs.items():
        previous, inversions = source(net)
        if previous not in scan_inputs and not re.fullmatch(r"scan_in\[\d+\]", previous):
            fail(f"{path}: the SI of {name} comes from {previous}, neither a scan_in nor a scan flop")
        if previous in following:
            fail(f"{path}: {name} and {following[previous][0]} both follow {previous}")
        following[previous] = (name, inversions)
    chains = {}
    for index in range(CHAINS):
        members = []
        inversions = 0
        current = f"scan_in[{index}]"
        while current in following:
            current, steps = following.pop(current)
            members.append(current)
            inversions += steps + 1
        last, steps = source(f"scan_out[{index}]")
        if last != current:
            fail(f"{path}: scan_out[{index}] is driven from {last}, not from the chain's end {current}")
        chains[index] = (members, inversions + steps)
    if following:
        fail(f"{path}: {len(following)} scan flops on no chain, first {sorted(following.values())[0][0]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    scripts = Path(__file__).resolve().parent
    root = scripts.parent
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))

    # Chain table
    chains = read_chains(args.chains)
    netlist = Path(args.netlist).read_text()
    wired = trace_chains(args.netlist, netlist)
    for index in range(CHAINS):
        flops, inversions, members = chains[index]
        found, found_inversions = wired[index]
        if found != members:
            position = next((step for step, pair in enumerate(zip(found, members)) if pair[0] != pair[1]),
                            min(len(found), len(members)))
            fail(f"chain {index} in {args.netlist} has {len(found)} flops and differs from {args.chains} "
                 f"at position {position}")
        if found_inversions != inversions:
            fail(f"chain {index} in {args.netlist} has {found_inversions} inversions, {args.chains} {inversions}")
    print(f"chains: {CHAINS} in {args.netlist} as listed in {args.chains}, "
          f"{sum(len(wired[index][0]) for index in range(CHAINS))} flops")
    table = work / "chains.dat"
    table.write_text("".join(f"{chains[index][0]} {chains[index][1]}\n" for index in range(CHAINS)))

    # Cell models of the flavours that the netlist uses, at the typical corner
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s", netlist, re.MULTILINE))
    if not used:
        fail(f"{args.netlist} holds no ASAP7 cell")
    commands = []
    for tag in sorted({cell.rsplit("_", 1)[1] for cell in used}):
        for group, release in RELEASES.items():
            for lib in (platform / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{VT_NAMES[tag]}_TT_nldm_{release}.lib*"):
                commands.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}")
    models = work / "cells.v"
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], work / "yosys.log")
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.MULTILINE))
    icg = scripts / "scan_shift_icg.v"
    defined |= set(re.findall(r"^module (\w+)", icg.read_text(), re.MULTILINE))
    missing = sorted(cell for cell in used if cell not in defined)
    if missing:
        fail(f"no model for {len(missing)} cells, first {missing[:5]}")

    # Build and run
    sources = [root / "tb/models/cerise_ram_probe_pkg.sv", root / "tb/models/fakeram_256x64.sv",
               models, icg, Path(args.netlist), scripts / "scan_shift_tb.sv"]
    binary = work / "obj/scan_shift_tb"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-j", str(args.threads), "--Mdir", str(work / "obj"),
         "-o", "scan_shift_tb"] + [str(source) for source in sources], work / "verilator.log")
    log = work / "simulation.log"
    with open(log, "w") as output:
        result = subprocess.run([str(binary), f"+chains={table}"], stdout=output, stderr=subprocess.STDOUT)
    text = log.read_text()
    print("\n".join(line for line in text.strip().splitlines() if not line.startswith("- ")))
    if result.returncode != 0 or "SCAN SHIFT PASS" not in text:
        fail(f"simulation gave code {result.returncode}, see {log}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(f"cannot run: {error}")
