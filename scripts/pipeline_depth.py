#!/usr/bin/env python3
# =============================================================================
# pipeline_depth.py: register stages from weight address to ACC
# =============================================================================
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--most", type=int, default=6, help="largest depth allowed")
parser.add_argument("--planned", type=int, default=5)
parser.add_argument("--lanes", type=int, default=32)
args = parser.parse_args()

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}
BANKS = ("u_wbank0", "u_wbank1", "u_wbank2", "u_wbank3")


def is_register(cell):
    return re.match(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)", cell) is not None


def is_macro(cell):
    return cell.startswith("fakeram7_")


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",") if net.strip()]
    return [text] if text else []


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
source = open(args.netlist).read()
body = source[source.index(";") + 1:]
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)")

cells = {}
drivers = {}
loads = collections.defaultdict(list)
for match in instance.finditer(body):
    cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
        continue
    cells[name] = cell
    for pin_match in pin.finditer(pins):
        pin_name, nets = pin_match.group(1), nets_of(pin_match.group(2))
        for net in nets:
            if pin_name in OUTPUT_PINS:
                drivers[net] = (name, pin_name)
            else:
                loads[net].append((name, pin_name))
for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?);", body, re.M):
    left, right = match.group(1).strip(), match.group(2).strip()
    loads[right].append((f"assign:{left}", "A"))
    cells[f"assign:{left}"] = "assign"
    drivers[left] = (f"assign:{left}", "Y")

if not cells:
    sys.exit("pipeline_depth: FAIL, no cells read from " + args.netlist)

outputs = collections.defaultdict(list)
for net, (name, pin_name) in drivers.items():
    outputs[name].append(net)


inputs_index = collections.defaultdict(list)
for net, users in loads.items():
    for user, pin_name in users:
        inputs_index[user].append((net, pin_name))


def inputs_of(name):
    return [net for net, pin_name in inputs_index[name] if pin_name not in ("CLK", "clk", "SE", "SI")]


# ---------------------------------------------------------------------------
# Address registers: stage 0
# ---------------------------------------------------------------------------
def address_sources(macro):
    # Registers that reach the macro's address pins through logic only
    found = set()
    seen = set()
    work = [net for net, users in loads.items() for user, pin_name in users
            if user == macro and pin_name == "addr_in"]
    while work:
        net = work.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, _ = drivers[net]
        cell = cells[name]
        if is_register(cell):
            found.add(name)
        elif not is_macro(cell):
            for input_net in inputs_of(name):
                work.append(input_net)
    return found


# ---------------------------------------------------------------------------
# Forward walk: stages from the address registers to ACC
# ---------------------------------------------------------------------------
macros = [name for name, cell in cells.items() if is_macro(cell) and any(bank in name for bank in BANKS)]
if len(macros) != 4:
    sys.exit(f"pipeline_depth: FAIL, expected 4 weight banks, found {len(macros)}")

starts = set()
for macro in macros:
    sources = address_sources(macro)
    if not sources:
        sys.exit(f"pipeline_depth: FAIL, no address register found for {macro}")
    starts |= sources

depth = {name: 0 for name in starts}
queue = collections.deque(starts)
while queue:
    name = queue.popleft()
    stage = depth[name]
    if stage > args.most + 2:
        continue
    frontier = list(outputs[name])
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for user, pin_name in loads[net]:
            cell = cells.get(user, "")
            if pin_name in ("CLK", "clk", "SE", "SI"):
                continue
            if is_register(cell) or (is_macro(cell) and any(bank in user for bank in BANKS)):
                if user not in depth:
                    depth[user] = stage + 1
                    queue.append(user)
            elif not is_macro(cell):
                frontier.extend(outputs[user])

# ---------------------------------------------------------------------------
# Report by lane
# ---------------------------------------------------------------------------
failures = 0
for lane in range(args.lanes):
    pattern = re.compile(rf"g_lane\[{lane}\]\.u_lane\.acc\[\d+\]")
    reached = [depth[name] for name in depth if pattern.search(name)]
    if not reached:
        print(f"pipeline_depth: lane {lane:2d} ACC not reached from the weight address")
        failures += 1
        continue
    least = min(reached)
    state = "ok" if least <= args.most else "over"
    if least > args.most:
        failures += 1
    print(f"pipeline_depth: lane {lane:2d} {least} stages ({state})")

if failures:
    sys.exit(f"pipeline_depth: FAIL, {failures} lanes over {args.most} stages or not reached")
print(f"pipeline_depth: PASS, every lane within {args.most} stages (planned {args.planned})")
