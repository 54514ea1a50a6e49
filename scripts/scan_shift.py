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
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            values = dict(zip(fields[::2], fields[1::2]))
            chains[int(values["chain"])] = (int(values["flops"]), int(values["inversions"]))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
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
    table = work / "chains.dat"
    table.write_text("".join(f"{chains[index][0]} {chains[index][1]}\n" for index in range(CHAINS)))

    # Cell models of the flavours that the netlist uses, at the typical corner
    netlist = Path(args.netlist).read_text()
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
    print(text.strip())
    if result.returncode != 0 or "SCAN SHIFT PASS" not in text:
        fail(f"simulation gave code {result.returncode}, see {log}")


if __name__ == "__main__":
    main()
