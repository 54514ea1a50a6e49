#!/usr/bin/env python3
"""Share of SLVT cells in a netlist, held to the specification's limit of 28% of the cells."""

import re
import sys
from collections import Counter

LIMIT_PCT = 28.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_slvt.py NETLIST")
    try:
        with open(sys.argv[1]) as netlist:
            cells = re.findall(r"^\s*\w+_ASAP7_75t_(L|R|SL)\s", netlist.read(), re.MULTILINE)
    except OSError as error:
        print(f"SLVT FAIL: cannot read the netlist: {error}")
        sys.exit(1)
    if not cells:
        print(f"SLVT FAIL: {sys.argv[1]} holds no ASAP7 cell")
        sys.exit(1)
    flavours = Counter(cells)
    share = 100.0 * flavours["SL"] / len(cells)
    counts = ", ".join(f"{name} {flavours[tag]}" for name, tag in [("LVT", "L"), ("RVT", "R"), ("SLVT", "SL")])
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"SLVT {verdict}: {share:.1f}% of {len(cells)} cells ({counts}), limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
