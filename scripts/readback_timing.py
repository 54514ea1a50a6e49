#!/usr/bin/env python3
"""Port timing of one revision's hand-off views against its routed layout and its sign-off report."""

import argparse
import fnmatch
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

LIMIT_PS = 5.0
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIDES = {"setup": "max", "hold": "min"}

# Port groups: name, direction, patterns, and the checks that the functional SDC leaves them
GROUPS = [
    ("tu_in", "input", ["tu_*"], ["setup", "hold"]),
    ("tu_ready", "output", ["tu_ready"], ["setup", "hold"]),
    ("rd_in", "input", ["rd_*"], ["setup", "hold"]),
    ("rd_out", "output", ["rd_*"], ["setup", "hold"]),
    ("cl_in", "input", ["cl_*"], ["setup", "hold"]),
    ("cl_out", "output", ["cl_*"], ["setup", "hold"]),
    ("ahb_in", "input", ["ahb_*"], ["setup", "hold"]),
    ("ahb_out", "output", ["ahb_*"], ["setup", "hold"]),
    ("scan_in", "input", ["scan_in*"], ["setup", "hold"]),
    ("scan_out", "output", ["scan_out*"], ["setup", "hold"]),
    # The resets' release is retimed inside the block, so the SDC takes their hold check away.
    ("resets", "input", ["rst_n", "hresetn"], ["setup"]),
]


class Session:
    """What one openroad session wrote: pins, reference registers and the worst paths of each port."""

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.references = {}
        self.paths = []
        self.constant = set()
        self.nopath = set()
        self.faults = []
        self.notes = []
        self.ended = False
        with open(path) as facts:
            for number, line in enumerate(facts, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                try:
                    if kind == "port":
                        self.ports[fields[1]] = fields[2]
                    elif kind == "reference":
                        clock, pin, early, late, mean = fields[1:6]
                        self.references[clock] = (pin, float(early), float(late), float(mean))
                    elif kind == "path":
                        side, role, port, slack, start, end = fields[1:7]
                        self.paths.append((side, role, port, float(slack), start, end))
                    elif kind == "constant":
                        self.constant.add(fields[1])
                    elif kind == "nopath":
                        self.nopath.add(fields[1])
                    elif kind == "fault":
                        self.faults.append(fields[1])
                    elif kind == "note":
                        self.notes.append(fields[1])
                    elif kind == "end":
                        self.ended = True
                    else:
                        raise ValueError(kind)
                except (ValueError, IndexError):
                    raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")

    def worst(self, port, side, role=None):
        found = [path for path in self.paths if path[0] == side and path[2] == port
                 and (role is None or path[1] == role)]
        return min(found, key=lambda path: path[3]) if found else None

    def timed_ports(self):
        return sorted({path[2] for path in self.paths})


def group_of(port, direction):
    for name, group_direction, patterns, _ in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_known(path):
    known = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 6)
            if len(fields) < 7:
                raise ValueError(f"{path}:{number}: want revision, corner, group, check, the lowest and highest "
                                 f"difference in ps and a reason")
            revision, corner, group, check, low, high, reason = fields
            known.append((revision, corner, group, check, float(low), float(high), reason.strip()))
    return known


def known_reason(known, revision, corner, group, check, differences):
    """The reason of the listed difference that holds every one of these view-minus-block differences."""
    for row_revision, row_corner, row_group, row_check, low, high, reason in known:
        if (fnmatch.fnmatchcase(revision, row_revision) and fnmatch.fnmatchcase(corner, row_corner)
                and row_group == group and row_check == check
                and all(low <= difference <= high for difference in differences)):
            return reason
    return None


def report_items(report, corner):
    """Slack items of the functional mode at this corner: role, slack in ps, start and end."""
    items = []
    for item in report["checks"]["slack"]["items"]:
        role, mode, signoff_corner = item["name"].split("/")
        if mode != "func" or signoff_corner != SIGNOFF_CORNERS[corner]:
            continue
        if role in ("pulse_width", "min_period"):
            continue
        match = re.match(r"^(-?[0-9.eE+-]+) ns \(.*\), (\S+) to (\S+)$", item["text"])
        if not match:
            raise ValueError(f"unparsed report item {item['name']}: {item['text']}")
        items.append((role, float(match.group(1)) * 1000, match.group(2), match.group(3)))
    return items


def report_means(report, corner):
    """Mean arrival of each clock at the port registers, from the port-skew items."""
    means = {}
    for item in report["checks"]["clocks"]["items"]:
        match = re.match(rf"^port_skew/func/{SIGNOFF_CORNERS[corner]}/(\w+)$", item["name"])
        if match:
            mean = re.search(r"mean (-?[0-9.]+)", item["text"])
            if not mean:
                raise ValueError(f"unparsed report item {item['name']}: {item['text']}")
            means[match.group(1)] = float(mean.group(1)) * 1000
    return means


def run_session(arguments, side, corner):
    environment = dict(os.environ, READBACK_SIDE=side, READBACK_CORNER=corner, READBACK_OUT=arguments.out,
                       READBACK_VIEWS=arguments.views)
    command = shlex.split(arguments.openroad) + [os.path.join(os.path.dirname(__file__), "readback_timing.tcl")]
    log = os.path.join(arguments.out, f"{side}_{corner}.log")
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    facts = os.path.join(arguments.out, f"{side}_{corner}.tsv")
    if status != 0:
        faults = []
        if os.path.exists(facts):
            with open(facts) as written:
                faults = [line.rstrip("\n").split("\t", 1)[1] for line in written if line.startswith("fault\t")]
        if not faults:
            with open(log) as output:
                lines = [line.rstrip() for line in output if "STA-1010" not in line]
            for line in lines[-5:]:
                print(f"  {line}")
        reasons = "".join(f"; {fault}" for fault in faults)
        return None, f"the {side} session stopped with exit {status} (log {log}){reasons}"
    try:
        session = Session(facts)
    except (OSError, ValueError) as error:
        return None, f"the {side} session's facts can't be read: {error}"
    if not session.ended:
        return None, f"the {side} session's facts end early ({facts})"
    return session, None


def slack_text(path):
    return "none" if path is None else f"{path[3]:.1f}"


def compare_corner(arguments, corner, known, report, summary):
    revision = arguments.revision
    failures = []
    if arguments.block_from:
        for ending in ("tsv", "rpt", "log"):
            source = os.path.join(arguments.block_from, f"block_{corner}.{ending}")
            if os.path.exists(source):
                shutil.copy(source, arguments.out)
        print(f"{revision} {corner}: block figures taken from {arguments.block_from}")
        block, error = Session(os.path.join(arguments.out, f"block_{corner}.tsv")), None
    else:
        block, error = run_session(arguments, "block", corner)
    if error:
        return [error]
    view, error = run_session(arguments, "view", corner)
    if error:
        return [error]
    failures += [f"block: {text}" for text in block.faults]
    failures += [f"view: {text}" for text in view.faults]

    # Which ports are timed, held or left without a path on each side
    for port, direction in sorted(block.ports.items()):
        # A timing model has no arc for an output that the block ties off.
        if port in block.constant:
            if port not in view.constant and port not in view.nopath:
                failures.append(f"{port} is constant in the block but timed in the view")
            continue
        if port in view.constant:
            failures.append(f"{port} is constant in the view but not in the block")
            continue
        block_timed = block.worst(port, "max") or block.worst(port, "min")
        view_timed = view.worst(port, "max") or view.worst(port, "min")
        if bool(block_timed) != bool(view_timed):
            failures.append(f"{port} has a path in the {'block' if block_timed else 'view'} alone")
        if block_timed and group_of(port, direction) is None and port not in block.references:
            failures.append(f"{port} is timed but in no port group")

    # Worst slack of each group and check, and each port's own difference
    print(f"\n{revision} {corner}: worst slack by port group, view under a top against the routed block (ps)")
    print(f"{'group':<9} {'check':<6} {'view':>8} {'block':>8} {'diff':>7} {'ports':>5} {'over 5':>6}  "
          f"{'worst path in the block':<58} status")
    for name, direction, patterns, checks in GROUPS:
        ports = [port for port, port_direction in block.ports.items()
                 if port_direction == direction and group_of(port, direction) == name]
        timed = [port for port in ports if port not in block.constant]
        for check in ("setup", "hold"):
            side = SIDES[check]
            view_paths = [path for path in (view.worst(port, side) for port in timed) if path]
            block_paths = [path for path in (block.worst(port, side) for port in timed) if path]
            view_worst = min(view_paths, key=lambda path: path[3]) if view_paths else None
            block_worst = min(block_paths, key=lambda path: path[3]) if block_paths else None
            over = []
            differences = []
            port_differences = []
            for port in timed:
                view_path, block_path = view.worst(port, side), block.worst(port, side)
                if view_path and block_path:
                    differences.append(view_path[3] - block_path[3])
                    port_differences.append((differences[-1], port))
                    if abs(differences[-1]) > LIMIT_PS:
                        over.append((differences[-1], port))
                elif bool(view_path) != bool(block_path):
                    over.append((float("inf"), port))
            difference = None
            if view_worst and block_worst:
                difference = view_worst[3] - block_worst[3]
            status = "PASS"
            if check not in checks:
                status = "PASS (no check by the SDC)" if not view_paths and not block_paths else "FAIL"
                if status == "FAIL":
                    failures.append(f"{name} {check}: a path where the SDC leaves none")
            elif not ports:
                status = "FAIL"
                failures.append(f"{name}: no port of the layout is in this group")
            elif view_worst is None or block_worst is None:
                status = "FAIL"
                failures.append(f"{name} {check}: no path in the {'view' if view_worst is None else 'block'}")
            else:
                largest = max([abs(difference)] + [abs(value) for value, _ in over])
                if largest > LIMIT_PS:
                    # A listed cause must explain every port of the group, not only those over the limit.
                    reason = known_reason(known, revision, corner, name, check,
                                          [difference] + differences + [value for value, _ in over])
                    if reason:
                        status = f"KNOWN ({reason})"
                    else:
                        status = "FAIL"
                        worst_port = max(over, key=lambda entry: abs(entry[0]))[1] if over else view_worst[2]
                        detail = f"largest port difference {largest:.1f} ps at {worst_port}"
                        rows = [row for row in known if fnmatch.fnmatchcase(revision, row[0])
                                and fnmatch.fnmatchcase(corner, row[1]) and row[2:4] == (name, check)]
                        if rows:
                            low, high = rows[0][4:6]
                            outside = [f"{port} {value:+.1f}" for value, port in port_differences
                                       if not low <= value <= high]
                            detail = f"outside the listed {low:g} to {high:g} ps: {', '.join(outside[:5]) or 'the group'}"
                        failures.append(f"{name} {check}: view {slack_text(view_worst)} against block "
                                        f"{slack_text(block_worst)}, {detail}")
            where = f"{block_worst[4]} to {block_worst[5]}" if block_worst else "-"
            diff_text = f"{difference:+.1f}" if difference is not None else "-"
            print(f"{name:<9} {check:<6} {slack_text(view_worst):>8} {slack_text(block_worst):>8} {diff_text:>7} "
                  f"{len(timed):>5} {len(over):>6}  {where[:58]:<58} {status}")
            largest_port = max(port_differences, key=lambda entry: abs(entry[0]), default=None)
            largest_text = f"{largest_port[0]:+.1f} {largest_port[1]}" if largest_port else "-"
            summary.append([revision, corner, name, check, slack_text(view_worst), slack_text(block_worst),
                            diff_text, str(len(over)), largest_text, status])

    # The sign-off report's figures for the same layout and corner
    if report is None:
        return failures
    try:
        items = report_items(report, corner)
        means = report_means(report, corner)
    except (KeyError, ValueError) as error:
        return failures + [f"report: {error}"]
    if not items:
        failures.append(f"report: no slack items for func/{SIGNOFF_CORNERS[corner]}")
    print(f"\n{revision} {corner}: block against the sign-off report (ps)")
    for clock, (pin, early, late, mean) in sorted(block.references.items()):
        if clock not in means:
            failures.append(f"report: no port-skew mean for {clock}")
            continue
        status = "PASS" if abs(mean - means[clock]) <= LIMIT_PS else "FAIL"
        if status == "FAIL":
            failures.append(f"{clock} mean arrival {mean:.1f} against {means[clock]:.1f} in the report")
        print(f"  mean arrival of {clock:<5} block {mean:8.1f}  report {means[clock]:8.1f}  {status}")
    for role, slack, start, end in items:
        if role in ("output_setup", "output_hold"):
            side = "max" if role == "output_setup" else "min"
            found = [path for path in block.paths if path[0] == side and path[1] == role]
            ours = min(found, key=lambda path: path[3]) if found else None
            subject = "every output"
        elif start in block.ports:
            ours = block.worst(start, "max" if role in ("setup", "recovery") else "min", role)
            subject = start
        else:
            print(f"  {role:<13} report {slack:8.1f}  {start} to {end}: no port on this path")
            continue
        if ours is None:
            failures.append(f"report {role}: {slack:.1f} ps from {start} to {end}, but no such path in the block")
            print(f"  {role:<13} report {slack:8.1f}  block    none  {subject}  FAIL")
            continue
        difference = ours[3] - slack
        status = "PASS"
        if abs(difference) > LIMIT_PS:
            reason = known_reason(known, revision, corner, "report", role, [difference])
            status = f"KNOWN ({reason})" if reason else "FAIL"
            if not reason:
                failures.append(f"report {role}: block {ours[3]:.1f} against {slack:.1f} ps in the report")
        print(f"  {role:<13} report {slack:8.1f}  block {ours[3]:8.1f}  {subject}: {ours[4]} to {ours[5]}  {status}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True, help="the sign-off report.json of the same layout")
    parser.add_argument("--known", required=True, help="table of known differences")
    parser.add_argument("--openroad", required=True, help="command that runs openroad on a script")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--block-from", help="take the block's figures from this earlier output")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    arguments.out = os.path.abspath(arguments.out)
    arguments.views = os.path.abspath(arguments.views)

    failures = []
    try:
        known = read_known(arguments.known)
    except (OSError, ValueError) as error:
        known = []
        failures.append(f"known differences: {error}")
    try:
        with open(arguments.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        report = None
        failures.append(f"report: {error}")

    summary = []
    for corner in arguments.corners:
        for failure in compare_corner(arguments, corner, known, report, summary):
            failures.append(f"{corner}: {failure}")
    with open(os.path.join(arguments.out, "timing_summary.tsv"), "w") as table:
        table.write("revision\tcorner\tgroup\tcheck\tview\tblock\tdiff\tports_over\tlargest_port_diff\tstatus\n")
        for row in summary:
            table.write("\t".join(row) + "\n")

    print()
    for failure in failures:
        print(f"FAIL {arguments.revision} {failure}")
    if failures:
        print(f"READBACK TIMING FAIL {arguments.revision}: {len(failures)} problems")
        sys.exit(1)
    largest = max((row for row in summary if row[8] != "-"), key=lambda row: abs(float(row[8].split()[0])),
                  default=None)
    where = f", largest port difference {largest[8].split()[0]} ps ({largest[8].split()[1]}, {largest[2]} " \
            f"{largest[3]} at {largest[1]})" if largest else ""
    print(f"READBACK TIMING PASS {arguments.revision}: {len(summary)} group checks at {len(arguments.corners)} "
          f"corners within {LIMIT_PS:g} ps or listed{where}")


if __name__ == "__main__":
    main()
