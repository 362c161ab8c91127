#!/usr/bin/env python3
# =============================================================================
# eco_summary.py: spares of a metal-only ECO by kind and island
# =============================================================================
import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(\d+)_(\w+)_(\d+)$")
CELL = re.compile(r"_ASAP7_75t_\w+$")

problems = []


def fail(text):
    print(f"eco_summary: FAIL {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Spares placed in the layout: name to (kind, island, x, y)
def read_layout(path):
    spares = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(spare_\S+)\s+(\S+)\s.*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and SPARE.match(match.group(1)):
                    name = match.group(1)
                    spares[name] = (CELL.sub("", match.group(2)), SPARE.match(name).group(1),
                                    int(match.group(3)) / units, int(match.group(4)) / units)
    if not spares:
        fail(f"no spare cells in {path}")
    return spares


# Patch gates mapped onto spares, and the kind counts that the patch report gives
def read_connections(path):
    mapped = {}
    counted = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"eco_patch: (\S+) (\S+) on (spare_\S+) at \(([-\d.]+), ([-\d.]+)\), ([\d.]+) um from its mean", line)
            if match:
                gate, cell, spare = match.group(1), CELL.sub("", match.group(2)), match.group(3)
                if spare in mapped:
                    problems.append(f"{spare} is given twice in {path}")
                mapped[spare] = (gate, cell, float(match.group(6)))
                continue
            # A spare buffer put in for long loads
            match = re.match(r"eco_patch: \d+ loads of (\S+) beyond .* behind (spare_\S+) at \(([-\d.]+), ([-\d.]+)\)", line)
            if match:
                spare = match.group(2)
                if spare in mapped:
                    problems.append(f"{spare} is given twice in {path}")
                kind = SPARE.match(spare)
                mapped[spare] = ("buffer of " + match.group(1), kind.group(2).replace("bufx", "BUFx") if kind else "BUF", 0.0)
                continue
            match = re.match(r"eco_patch: spares used by kind: (.*)", line)
            if match:
                counted = {kind: int(number) for kind, number in
                           (item.split() for item in match.group(1).split(","))}
    if not mapped:
        fail(f"no spare mapped in {path}")
    if counted is None:
        fail(f"no count of spares by kind in {path}")
    return mapped, counted


# Spare outputs in use as the timing session found them in the database
def read_used(path):
    used = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                used.add(fields[0])
    return used


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="spares of a metal-only ECO by kind and island")
    parser.add_argument("--connections", required=True, help="patch report of the connections")
    parser.add_argument("--layout", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--used", required=True, help="spare outputs in use in the ECO's database")
    args = parser.parse_args()

    spares = read_layout(args.layout)
    mapped, counted = read_connections(args.connections)
    used = read_used(args.used)

    # Patch report against the layout and the database
    for spare, (gate, cell, _) in sorted(mapped.items()):
        if spare not in spares:
            problems.append(f"{spare} of gate {gate} is not a spare of {args.layout}")
        elif spares[spare][0] != cell:
            problems.append(f"{spare} is {spares[spare][0]}, gate {gate} needs {cell}")
    for spare in sorted(set(mapped) - used):
        problems.append(f"{spare} is mapped in the patch report but drives nothing in the database")
    for spare in sorted(used - set(mapped)):
        problems.append(f"{spare} drives a net in the database but is not in the patch report")

    kinds_used = collections.Counter(spares[spare][0] for spare in mapped if spare in spares)
    if dict(kinds_used) != counted:
        problems.append(f"the patch report counts {counted} by kind, its gates give {dict(kinds_used)}")

    # By kind
    kinds_placed = collections.Counter(kind for kind, _, _, _ in spares.values())
    print("Spares by kind")
    print(f"  {'kind':<10} {'placed':>7} {'used':>6} {'free':>6}")
    for kind in sorted(kinds_placed, key=lambda kind: (-kinds_used[kind], kind)):
        print(f"  {kind:<10} {kinds_placed[kind]:7d} {kinds_used[kind]:6d} {kinds_placed[kind] - kinds_used[kind]:6d}")
    total_placed = sum(kinds_placed.values())
    total_used = sum(kinds_used.values())
    print(f"  {'total':<10} {total_placed:7d} {total_used:6d} {total_placed - total_used:6d}")
    print()

    # By island
    islands = collections.defaultdict(list)
    for name, (kind, island, x, y) in spares.items():
        islands[island].append((name, kind, x, y))
    # The farthest column is the largest distance of a gate from the mean
    # place of its connections, as the patch report gives it.
    print("Spares by island, islands with a spare in use")
    print(f"  {'island':<7} {'x um':>7} {'y um':>7} {'used':>5} {'of':>4} {'farthest um':>12}  kinds used")
    islands_used = 0
    for island in sorted(islands):
        members = islands[island]
        in_use = [name for name, _, _, _ in members if name in mapped]
        if not in_use:
            continue
        islands_used += 1
        x = sum(member[2] for member in members) / len(members)
        y = sum(member[3] for member in members) / len(members)
        kinds = collections.Counter(spares[name][0] for name in in_use)
        listed = ", ".join(f"{kind} {number}" for kind, number in sorted(kinds.items(), key=lambda item: (-item[1], item[0])))
        farthest = max(mapped[name][2] for name in in_use)
        print(f"  {island:<7} {x:7.1f} {y:7.1f} {len(in_use):5d} {len(members):4d} {farthest:12.1f}  {listed}")
    print(f"  {islands_used} of {len(islands)} islands, {total_used} of {total_placed} spares in use")
    print()

    by_kind = ", ".join(f"{kind} {number}" for kind, number in sorted(kinds_used.items(), key=lambda item: (-item[1], item[0])))
    by_island = ", ".join(f"{island} {number}" for island, number in
                          sorted(collections.Counter(spares[name][1] for name in mapped if name in spares).items()))
    print(f"eco_summary: used by kind: {by_kind}")
    print(f"eco_summary: used by island: {by_island}")
    for problem in problems:
        print(f"eco_summary: {problem}")
    if problems:
        fail(f"{len(problems)} disagreements between the patch report, the layout and the database")
    print(f"eco_summary: PASS, {total_used} spares in {islands_used} islands, "
          f"the patch report agrees with the layout and the database")


if __name__ == "__main__":
    main()
