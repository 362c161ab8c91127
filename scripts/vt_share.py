#!/usr/bin/env python3
# ==============================================================================
# vt_share.py: SLVT share of the standard cells
# ==============================================================================
"""Counts the logic cells of a DEF or Verilog netlist by threshold voltage."""

import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters_from_def(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def masters_from_verilog(path):
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(path) as text:
        return [match.group(1) for match in map(instance.match, text) if match]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: vt_share.py DEF|NETLIST [LIMIT_PERCENT]")
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) > 2 else 35.0
    masters = masters_from_def(path) if path.endswith(".def") else masters_from_verilog(path)

    counts = {"R": 0, "L": 0, "SL": 0}
    for master in masters:
        flavour = CELL.search(master)
        if flavour and not master.startswith(PHYSICAL):
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: FAIL, no standard cells in {path}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"vt_share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > limit:
        print(f"vt_share: FAIL, SLVT share {share:.1f}% is over {limit:.0f}%")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
