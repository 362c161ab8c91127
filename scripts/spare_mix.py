#!/usr/bin/env python3
# =============================================================================
# spare_mix.py: combinational cell mix by unit
# =============================================================================
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--rst", help="RST table to write")
parser.add_argument("--columns", type=int, default=10, help="kinds in the RST table")
args = parser.parse_args()

KIT_LEF = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_256x256.lef", "fakeram7_64x256.lef"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")


def kind_of(master):
    # NAND2xp33_ASAP7_75t_SL -> NAND2: drive strength and flavour dropped
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    match = re.match(r"^(.*?)x(p?\d+[a-z]*)$", base)
    return match.group(1) if match else base


def unit_of(name):
    return name.split(".")[0] if "." in name else "top"


def whole(count):
    return int(count + 0.5)


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


# -----------------------------------------------------------------------------
# Pin directions from the kit's LEF
# -----------------------------------------------------------------------------
directions = {}
for name in LEFS:
    with open(KIT_LEF + name) as channel:
        text = channel.read()
    for master, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        for pin, direction in re.findall(r"^\s*PIN (\S+)\s*$.*?DIRECTION (\w+)", body, re.M | re.S):
            directions[(master, re.sub(r"\[\d+\]$", "", pin))] = direction

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
source = open(args.netlist).read()
header_end = source.index(";")
body = source[header_end + 1:]
output_ports = set(re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\w+)\s*;", body, re.M))
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")

masters = {}
outputs = collections.defaultdict(list)
loads = collections.defaultdict(list)
unknown = set()
for match in instance.finditer(body):
    master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    masters[name] = master
    for pin_match in pin.finditer(pins):
        pin_name = pin_match.group(1)
        direction = directions.get((master, pin_name))
        if direction is None:
            unknown.add(f"{master}/{pin_name}")
            continue
        for net in nets_of(pin_match.group(2)):
            if direction == "OUTPUT":
                outputs[name].append(net)
            else:
                loads[net].append(name)

# Aliases are passed through without being counted
aliases = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M)
for number, (left, right) in enumerate(aliases):
    name = f"assign {number}"
    masters[name] = "assign"
    outputs[name].append(left.strip())
    loads[right.strip()].append(name)

if unknown:
    sys.exit(f"spare_mix: FAIL, pins without a direction in the kit's LEF: {', '.join(sorted(unknown)[:5])}")
if not masters:
    sys.exit(f"spare_mix: FAIL, no cells read from {args.netlist}")


def is_endpoint(name):
    master = masters[name]
    return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")


# -----------------------------------------------------------------------------
# Nearest endpoints of every gate
# -----------------------------------------------------------------------------
# A gate belongs to the unit of the register, macro or output port that its
# output reaches through the fewest gates; where units tie, it is shared
# evenly among them.
nearest = {}
pending = set()


def visit(start):
    stack = [(start, False)]
    while stack:
        name, expanded = stack.pop()
        if name in nearest or (name in pending and not expanded):
            continue
        fanout = [load for net in outputs[name] for load in loads.get(net, [])]
        gates = [load for load in fanout if not is_endpoint(load)]
        if not expanded:
            pending.add(name)
            stack.append((name, True))
            stack.extend((gate, False) for gate in gates if gate not in nearest)
            continue
        reached = [(1, {unit_of(load)}) for load in fanout if is_endpoint(load)]
        reached += [(1, {"outputs"}) for net in outputs[name] if re.sub(r"\[\d+\]$", "", net) in output_ports]
        for gate in gates:
            found = nearest.get(gate)
            if found and found[0] is not None:
                reached.append((found[0] + 1, found[1]))
        best, units = None, set()
        for distance, found_units in reached:
            if best is None or distance < best:
                best, units = distance, set(found_units)
            elif distance == best:
                units |= found_units
        nearest[name] = (best, frozenset(units))
        pending.discard(name)


gates = [name for name in masters if not is_endpoint(name)]
for gate in gates:
    visit(gate)

# -----------------------------------------------------------------------------
# Counts by unit and kind
# -----------------------------------------------------------------------------
counts = collections.defaultdict(collections.Counter)
totals = collections.Counter()
for gate in gates:
    if masters[gate] == "assign":
        continue
    kind = kind_of(masters[gate])
    totals[kind] += 1
    distance, units = nearest[gate]
    if distance is None:
        units = {"none"}
    for unit in units:
        counts[unit][kind] += 1.0 / len(units)

spare_kinds = set()
settings = open(args.settings).read() if os.path.exists(args.settings) else ""
mix = re.search(r"^set spare_mix\s+\{([^}]*)\}", settings, re.M)
if mix:
    spare_kinds = {kind_of(word) for word in mix.group(1).split()[0::2]}

units = sorted(counts, key=lambda unit: (unit in ("outputs", "none"), -sum(counts[unit].values())))
gate_count = sum(totals.values())
print(f"spare_mix: {args.netlist}, {gate_count} combinational cells of {len(totals)} kinds in {len(units)} units")
print("Each gate goes to the unit of the register, macro or output port that it reaches through")
print("the fewest gates, and is shared evenly where units tie.")
if spare_kinds:
    print(f"Kinds of the spare mix: {', '.join(sorted(spare_kinds))}")
print()
for unit in units:
    total = sum(counts[unit].values())
    in_mix = sum(count for kind, count in counts[unit].items() if kind in spare_kinds)
    listing = ", ".join(f"{kind} {whole(count)}" for kind, count in counts[unit].most_common() if whole(count))
    print(f"{unit:16s} {whole(total):6d} cells, {100.0 * in_mix / total:5.1f}% of spare kinds: {listing}")
design_in_mix = sum(count for kind, count in totals.items() if kind in spare_kinds)
listing = ", ".join(f"{kind} {count}" for kind, count in totals.most_common())
print(f"{'design':16s} {gate_count:6d} cells, {100.0 * design_in_mix / gate_count:5.1f}% of spare kinds: {listing}")

# -----------------------------------------------------------------------------
# RST table: units by the most frequent kinds
# -----------------------------------------------------------------------------
if args.rst:
    shown = [kind for kind, _ in totals.most_common(args.columns)]
    header = ["Unit"] + shown + ["Other", "Total", "Spare kinds %"]
    rows = []
    for unit in units:
        total = sum(counts[unit].values())
        in_mix = sum(count for kind, count in counts[unit].items() if kind in spare_kinds)
        other = total - sum(counts[unit][kind] for kind in shown)
        rows.append([unit] + [str(whole(counts[unit][kind])) for kind in shown]
                    + [str(whole(other)), str(whole(total)), f"{100.0 * in_mix / total:.1f}"])
    other = gate_count - sum(totals[kind] for kind in shown)
    rows.append(["design"] + [str(totals[kind]) for kind in shown]
                + [str(other), str(gate_count), f"{100.0 * design_in_mix / gate_count:.1f}"])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    with open(args.rst, "w") as channel:
        channel.write("\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n")
