#!/usr/bin/env python3
# =============================================================================
# eco_patch.py: a functional change taken from the new RTL's netlist and
# mapped onto the spare cells of a routed layout
# =============================================================================
# The two synthesized netlists, the old RTL's and the new one's, are hashed
# cone by cone: a register, clock-gate enable, macro input or output port
# whose cone differs is a candidate. Both the new netlist and the routed
# netlist are simulated on the same random values of the registers, inputs
# and macro outputs. For each candidate whose value differs from the routed
# netlist's, the new cone is walked back from the register until it meets a
# net that the routed netlist already has (same values, or their
# complement). The gates crossed form the patch, which is mapped onto the
# kinds of spare cells, and each mapped gate is given the nearest free spare
# of its kind. The result is a Tcl script of connections for the layout and
# a report. Nothing here proves the patch: the equivalence check of the
# patched layout against the new netlist does.

import argparse
import gzip
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^fakeram")
OBSERVED = {"DFF": ["D"], "SDF": ["D"], "ICG": ["ENA"], "DHL": ["D"], "DLL": ["D"], "ASYNC": ["D"]}


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------
def read_liberty(paths):
    """Output functions and pin directions of every combinational cell, by
    the cell's name without its flavour suffix."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = re.sub(r"_ASAP7_75t_\w+$", "", match.group(1))
            start = match.end()
            depth, index = 1, start
            while depth:
                char = text[index]
                depth += char == "{"
                depth -= char == "}"
                index += 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pstart = pin.end()
                depth, pindex = 1, pstart
                while depth:
                    char = body[pindex]
                    depth += char == "{"
                    depth -= char == "}"
                    pindex += 1
                pbody = body[pstart:pindex]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pbody)
                pins[pin.group(1)] = direction.group(1) if direction else "internal"
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pbody)
                if function and direction and direction.group(1) == "output":
                    functions[pin.group(1)] = function.group(1)
            area = re.search(r"\n\s*area\s*:\s*([\d.]+)", body)
            cells.setdefault(name, {"pins": pins, "functions": functions,
                                    "area": float(area.group(1)) if area else 0.0})
    return cells


def translate(function, name, constant):
    """A Liberty function in Python or Verilog operators, with each pin
    written by name() and each constant by constant()."""
    out = []
    for token in re.findall(r"[A-Za-z_]\w*|[()!*+^&|']|\S", function):
        if re.match(r"[A-Za-z_]", token):
            out.append(name(token))
        elif token in "*&+|!^()":
            out.append({"*": "&", "+": "|", "!": "~"}.get(token, token))
        elif token in ("0", "1"):
            out.append(constant(token))
        else:
            raise ValueError(f"eco_patch: cannot read the function '{function}'")
    return " ".join(out)


def python_expression(function):
    return translate(function, lambda pin: f"v[{pin!r}]", lambda bit: "0" if bit == "0" else "-1")


def verilog_expression(function, names):
    return translate(function, lambda pin: names[pin], lambda bit: "1'b" + bit)


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, library):
        self.insts = {}        # name -> (cell kind, full cell, {pin: net})
        self.inputs = []
        self.outputs = []
        self.driver = {}       # net -> (inst, pin)
        self.loads = defaultdict(list)
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:]
        for decl in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            names = [n.strip() for n in decl.group(5).split(",")]
            for name in names:
                if decl.group(2):
                    high, low = int(decl.group(3)), int(decl.group(4))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if decl.group(1) == "input" else self.outputs).extend(bits)
        inst_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        pin_re = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)")
        for match in inst_re.finditer(body):
            cell, name, pins = match.group(1), match.group(2), match.group(3)
            if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            name = name.lstrip("\\")
            kind = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            conns = {}
            for pin in pin_re.finditer(pins):
                net = pin.group(2).strip()
                if net.startswith("{"):
                    # A bus pin: the concatenation's first net is its top bit
                    bits = [b.strip().lstrip("\\") for b in net.strip("{}").split(",")]
                    for i, bit in enumerate(bits):
                        if bit:
                            conns[f"{pin.group(1)}[{len(bits) - 1 - i}]"] = bit
                    continue
                net = net.lstrip("\\")
                if net:
                    conns[pin.group(1)] = net
            self.insts[name] = (kind, cell, conns)
            lib = library.get(kind)
            for pin, net in conns.items():
                if lib and lib["pins"].get(pin) == "output":
                    self.driver[net] = (name, pin)
                elif MACRO.match(cell) and pin_is_macro_output(pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, name):
        kind = self.insts[name][0]
        return bool(SEQUENTIAL.match(kind)) or bool(MACRO.match(kind))


def pin_is_macro_output(pin):
    return pin.startswith("rd_out")


# -----------------------------------------------------------------------------
# Observation points and leaves
# -----------------------------------------------------------------------------
def observed_points(netlist):
    """(point name, net) of every register data input, clock-gate enable,
    macro input and output port."""
    points = {}
    for name, (kind, cell, conns) in netlist.insts.items():
        if MACRO.match(kind):
            for pin, net in conns.items():
                if not pin_is_macro_output(pin) and pin != "clk":
                    points[f"{name}/{pin}"] = net
            continue
        prefix = SEQUENTIAL.match(kind)
        if prefix:
            for pin in OBSERVED[prefix.group(1)]:
                if pin in conns:
                    points[f"{name}/{pin}"] = conns[pin]
    for port in netlist.outputs:
        points[port] = port
    return points


def leaf_name(netlist, net):
    """The leaf that a net is, or None: an input port, or a register's or
    macro's output, named alike in both netlists."""
    if net in netlist.inputs:
        return "port:" + net
    drv = netlist.driver.get(net)
    if drv is None:
        return "undriven:" + net
    inst, pin = drv
    if netlist.sequential(inst):
        return f"state:{inst}/{pin}"
    return None


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
class Simulator:
    def __init__(self, netlist, library, width, seed):
        self.netlist = netlist
        self.library = library
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.values = {}
        self.compiled = {}

    def leaf_value(self, leaf):
        # Three blocks of patterns: ones at one in two, one in eight and
        # seven in eight, so that wide decodes are met
        rng = random.Random(f"{self.seed}:{leaf}")
        third = self.width // 4
        value = rng.getrandbits(self.width)
        sparse = rng.getrandbits(third) & rng.getrandbits(third) & rng.getrandbits(third)
        dense = rng.getrandbits(third) | rng.getrandbits(third) | rng.getrandbits(third)
        value = (value & ((1 << (self.width - 2 * third)) - 1)) | (sparse << (self.width - 2 * third)) \
            | (dense << (self.width - third))
        if leaf.startswith("state:") and leaf.endswith("/QN"):
            # Registers keep their names; QN is the state's complement
            state = random_state(self.seed, leaf[6:-3], self.width, third)
            return ~state & self.mask
        return value

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = leaf_name(self.netlist, current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            inst, pin = self.netlist.driver[current]
            kind, cell, conns = self.netlist.insts[inst]
            lib = self.library[kind]
            inputs = [p for p, d in lib["pins"].items() if d == "input"]
            pending = [conns[p] for p in inputs if p in conns and conns[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            v = {p: (self.values[conns[p]] if p in conns else 0) for p in inputs}
            key = (kind, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(lib["functions"][pin]), key[0], "eval")
            self.values[current] = eval(self.compiled[key], {"v": v}) & self.mask
            stack.pop()
        return self.values[net]


_STATE = {}


def random_state(seed, name, width, third):
    """A register's state, the same in every netlist that has it."""
    key = (seed, name, width)
    if key not in _STATE:
        rng = random.Random(f"{seed}:reg:{name}")
        value = rng.getrandbits(width)
        sparse = rng.getrandbits(third) & rng.getrandbits(third) & rng.getrandbits(third)
        dense = rng.getrandbits(third) | rng.getrandbits(third) | rng.getrandbits(third)
        value = (value & ((1 << (width - 2 * third)) - 1)) | (sparse << (width - 2 * third)) | (dense << (width - third))
        _STATE[key] = value
    return _STATE[key]


# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
def cone_hashes(netlist, library):
    memo = {}

    def walk(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = leaf_name(netlist, current)
            if leaf is not None:
                memo[current] = hash(("leaf", leaf))
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            kind, cell, conns = netlist.insts[inst]
            inputs = sorted(p for p, d in library[kind]["pins"].items() if d == "input")
            pending = [conns[p] for p in inputs if p in conns and conns[p] not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = hash((kind, pin, tuple(memo.get(conns.get(p), 0) for p in inputs)))
            stack.pop()
        return memo[net]

    return walk


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spare-cells", required=True, help="file to write with the cells the mapper may use")
    parser.add_argument("--spare-kinds", nargs="+", required=True, help="cell kinds of the spares that carry logic")
    parser.add_argument("--spare-flavour", default="R")
    parser.add_argument("--mapper", required=True, help="command that maps a Verilog module onto a list of cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--patterns", type=int, default=1 << 16)
    parser.add_argument("--reach", type=float, default=40.0, help="um of load distance that one driver may carry")
    parser.add_argument("--near", type=float, default=10.0, help="um within which a load stays on its driver")
    parser.add_argument("--buffer-kinds", nargs="+", default=["BUFx4", "BUFx2"])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    library = read_liberty(args.liberty)
    old = Netlist(args.old_synth, library)
    new = Netlist(args.new_synth, library)
    layout = Netlist(args.layout, library)
    report = []

    def say(line):
        print(line)
        report.append(line)

    # Registers must be the same: the patch adds no state
    old_regs = {n for n in old.insts if old.sequential(n)}
    new_regs = {n for n in new.insts if new.sequential(n)}
    if old_regs != new_regs:
        added = sorted(new_regs - old_regs)[:5]
        gone = sorted(old_regs - new_regs)[:5]
        sys.exit(f"eco_patch: FAIL the registers differ (new {added}, gone {gone}); a new register needs a spare flip-flop")
    missing = sorted(r for r in new_regs if r not in layout.insts)
    if missing:
        sys.exit(f"eco_patch: FAIL registers of the netlist missing in the layout: {missing[:5]}")

    # Candidates: observation points whose cone differs in structure
    old_points = observed_points(old)
    new_points = observed_points(new)
    old_hash = cone_hashes(old, library)
    new_hash = cone_hashes(new, library)
    candidates = sorted(p for p in new_points
                        if p not in old_points or new_hash(new_points[p]) != old_hash(old_points[p]))
    say(f"eco_patch: {len(new_points)} observed points, {len(candidates)} with another cone in the new netlist")

    # Values on both sides
    new_sim = Simulator(new, library, args.patterns, args.seed)
    lay_sim = Simulator(layout, library, args.patterns, args.seed)
    layout_points = observed_points(layout)
    changed = []
    for point in candidates:
        if point not in layout_points:
            sys.exit(f"eco_patch: FAIL no point {point} in the layout")
        if new_sim.value(new_points[point]) != lay_sim.value(layout_points[point]):
            changed.append(point)
    say(f"eco_patch: {len(changed)} points change their function: " + ", ".join(changed))

    # Routed nets by value (and complement)
    mask = (1 << args.patterns) - 1
    # Port nets are left out: each port meets its logic through one buffer
    by_value = defaultdict(list)
    ports = set(layout.inputs) | set(layout.outputs)
    for net in layout.driver:
        kind = layout.insts[layout.driver[net][0]][0]
        if kind.startswith("TIE") or net in ports:
            continue
        by_value[lay_sim.value(net)].append(net)
    # Location of each layout instance, for the choice among equal nets
    location = {}
    with open(args.def_file) as handle:
        text = handle.read()
    comps = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", comps):
        location[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins, re.S):
        location["port:" + match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)

    def net_place(net):
        if net in layout.driver:
            return location.get(layout.driver[net][0])
        return location.get("port:" + net)

    def point_place(point):
        inst = point.split("/")[0]
        return location.get(inst, location.get("port:" + point))

    # Walk each changed cone back to nets the layout has
    cut = {}        # new net -> (layout net, inverted)
    gates = {}      # new inst -> (kind, {pin: new net}, output pin, output net)
    targets = {}    # point -> new net
    for point in changed:
        want = point_place(point)
        targets[point] = new_points[point]
        stack = [new_points[point]]
        while stack:
            net = stack.pop()
            if net in cut or any(g[3] == net for g in gates.values()):
                continue
            value = new_sim.value(net)
            leaf = leaf_name(new, net)
            options = []
            inverted = False
            if value not in (0, mask):
                options = by_value.get(value, [])
                if not options:
                    options = by_value.get(~value & mask, [])
                    inverted = bool(options)
            if leaf is not None and not options:
                sys.exit(f"eco_patch: FAIL the leaf {leaf} has no net in the layout")
            if options:
                def distance(candidate):
                    place = net_place(candidate)
                    if place is None or want is None:
                        return 1e9
                    return abs(place[0] - want[0]) + abs(place[1] - want[1])
                cut[net] = (min(options, key=lambda c: (distance(c), c)), inverted)
                continue
            if net not in new.driver:
                sys.exit(f"eco_patch: FAIL no driver of {net} in the new netlist")
            inst, pin = new.driver[net]
            kind, cell, conns = new.insts[inst]
            lib = library[kind]
            inputs = {p: conns[p] for p, d in lib["pins"].items() if d == "input" and p in conns}
            gates[inst] = (kind, inputs, pin, net)
            stack.extend(inputs.values())
    say(f"eco_patch: the new cones need {len(gates)} cells of the new netlist on {len(cut)} nets of the layout")

    # A point whose new function is a net of the layout, as it stands, is
    # only moved to that net; the rest form the patch
    direct = {point: cut[net][0] for point, net in targets.items() if net in cut and not cut[net][1]}
    for point in direct:
        del targets[point]
    used_cuts = set()
    for inst, (kind, inputs, pin, net) in gates.items():
        used_cuts.update(n for n in inputs.values() if n in cut)
    used_cuts.update(net for net in targets.values() if net in cut)
    cut = {net: value for net, value in cut.items() if net in used_cuts}
    say(f"eco_patch: {len(direct)} points move to a net of the layout, {len(targets)} take a new net")

    # The patch as a module of its own, mapped onto the spare kinds
    leaves = sorted(cut)
    ident = {net: f"n{i}" for i, net in enumerate(sorted(set(leaves) | {g[3] for g in gates.values()}))}
    cut_port = {net: f"c{i}" for i, net in enumerate(leaves)}
    lines = ["module patch (" + ", ".join([cut_port[n] for n in leaves] + [f"t{i}" for i in range(len(targets))]) + ");"]
    for net in leaves:
        lines.append(f"  input {cut_port[net]};")
    for i, point in enumerate(sorted(targets)):
        lines.append(f"  output t{i};")
    for net in leaves:
        lines.append(f"  wire {ident[net]};")
        lines.append(f"  assign {ident[net]} = {'~' if cut[net][1] else ''}{cut_port[net]};")
    for inst, (kind, inputs, pin, net) in sorted(gates.items()):
        names = {p: ident[n] for p, n in inputs.items()}
        lines.append(f"  wire {ident[net]};")
        lines.append(f"  assign {ident[net]} = {verilog_expression(library[kind]['functions'][pin], names)};")
    for i, point in enumerate(sorted(targets)):
        lines.append(f"  assign t{i} = {ident[targets[point]]};")
    lines.append("endmodule")
    patch_v = os.path.join(args.work, "patch.v")
    mapped_v = os.path.join(args.work, "patch_mapped.v")
    with open(patch_v, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    # The cells that the mapper may use: the spare kinds that carry logic
    kinds = [k for k in args.spare_kinds if k in library and library[k]["functions"]]
    with open(args.spare_cells, "w") as handle:
        handle.write("".join(f"{kind}_ASAP7_75t_{args.spare_flavour}\n" for kind in kinds))
    result = subprocess.run(args.mapper.split() + [patch_v, args.spare_cells, mapped_v],
                            capture_output=True, text=True)
    with open(os.path.join(args.work, "mapper.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"eco_patch: FAIL the mapper stopped, see {args.work}/mapper.log")

    # Mapped cells back, each given the nearest free spare of its kind
    mapped = open(mapped_v).read()
    port_net = {cut_port[n]: cut[n][0] for n in leaves}
    cells = []
    aliases = {}
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", mapped, re.M | re.S):
        conns = {p: n.strip().lstrip("\\") for p, n in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), conns))
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", mapped, re.M):
        aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    if re.search(r"1'b[01]|1'h[01]", mapped):
        sys.exit("eco_patch: FAIL the mapped patch needs a constant")
    instances = re.findall(r"^\s*(?!module\b|input\b|output\b|wire\b|assign\b)\w+\s+\S+\s*\(", mapped, re.M)
    if len(instances) != len(cells):
        sys.exit(f"eco_patch: FAIL read {len(cells)} of the mapped patch's {len(instances)} cells")

    index_point = {f"t{i}": point for i, point in enumerate(sorted(targets))}

    def layout_net(name):
        # A mapped net as a layout net: a cut net, else a new net of the patch
        while name in aliases:
            name = aliases[name]
        if name in port_net:
            return port_net[name]
        if re.match(r"1'h[01]|1'b[01]", name):
            sys.exit(f"eco_patch: FAIL the patch needs the constant {name}")
        return "eco_" + re.sub(r"\W", "_", name)

    spares = {}
    for match in re.finditer(r"-\s+(spare_\d+_(\w+?)_\d+)\s+(\S+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)", comps):
        cell = match.group(3)
        spares.setdefault(re.sub(r"_ASAP7_75t_\w+$", "", cell), []).append(
            (match.group(1), cell, int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0))
    for kind in spares:
        spares[kind].sort()

    # Where each mapped cell wants to be: the mean of what it connects, a few rounds
    driver_of = {}
    for cell, name, conns in cells:
        lib = library[re.sub(r"_ASAP7_75t_\w+$", "", cell)]
        for pin, net in conns.items():
            if lib["pins"].get(pin) == "output":
                driver_of[net] = name
    anchors = defaultdict(list)
    neighbours = defaultdict(set)
    for cell, name, conns in cells:
        lib = library[re.sub(r"_ASAP7_75t_\w+$", "", cell)]
        for pin, net in conns.items():
            if lib["pins"].get(pin) == "input":
                if net in driver_of:
                    neighbours[name].add(driver_of[net])
                    neighbours[driver_of[net]].add(name)
                else:
                    place = net_place(layout_net(net))
                    if place:
                        anchors[name].append(place)
    for tname, point in index_point.items():
        source = aliases.get(tname, tname)
        if source in driver_of:
            place = point_place(point)
            if place:
                anchors[driver_of[source]].append(place)
    position = {}
    for cell, name, conns in cells:
        points = anchors[name] or [(0.0, 0.0)]
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(20):
        for cell, name, conns in cells:
            points = anchors[name] + [position[n] for n in sorted(neighbours[name])]
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    used = {}
    assignment = {}
    for cell, name, conns in sorted(cells, key=lambda c: c[1]):
        kind = re.sub(r"_ASAP7_75t_\w+$", "", cell)
        free = [s for s in spares.get(kind, []) if s[0] not in used]
        if not free:
            sys.exit(f"eco_patch: FAIL no free spare {kind} for {name}")
        x, y = position[name]
        best = min(free, key=lambda s: (abs(s[2] - x) + abs(s[3] - y), s[0]))
        used[best[0]] = name
        assignment[name] = best

    # Rounds of reassignment: each cell moves to the nearest free spare of
    # its kind to the mean of its anchors and of its neighbours' spares, so
    # that connected cells gather in nearby islands
    for _ in range(8):
        moved = 0
        for cell, name, conns in sorted(cells, key=lambda c: c[1]):
            kind = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            points = anchors[name] + [(assignment[n][2], assignment[n][3]) for n in sorted(neighbours[name])]
            if not points:
                continue
            x = sum(p[0] for p in points) / len(points)
            y = sum(p[1] for p in points) / len(points)
            del used[assignment[name][0]]
            free = [s for s in spares.get(kind, []) if s[0] not in used]
            best = min(free, key=lambda s: (abs(s[2] - x) + abs(s[3] - y), s[0]))
            moved += best != assignment[name]
            used[best[0]] = name
            assignment[name] = best
            position[name] = (x, y)
        if not moved:
            break

    # Connections as a list: spare pins, then the registers' data pins
    connections = []
    by_kind = defaultdict(int)
    place_of = {}
    for cell, name, conns in sorted(cells, key=lambda c: c[1]):
        spare = assignment[name]
        by_kind[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
        if re.sub(r"_ASAP7_75t_\w+$", "", spare[1]) != re.sub(r"_ASAP7_75t_\w+$", "", cell):
            sys.exit(f"eco_patch: FAIL {name} is {cell} on the spare {spare[1]}")
        place_of[spare[0]] = (spare[2], spare[3])
        lib = library[re.sub(r"_ASAP7_75t_\w+$", "", cell)]
        for pin, net in sorted(conns.items()):
            connections.append([spare[0], pin, layout_net(net), lib["pins"].get(pin) == "output"])
        dist = math.hypot(position[name][0] - spare[2], position[name][1] - spare[3])
        say(f"eco_patch: {name} {cell} on {spare[0]} at ({spare[2]:.1f}, {spare[3]:.1f}), {dist:.1f} um from its mean")
    for point, net in sorted(direct.items()) + [(p, layout_net(t)) for t, p in sorted(index_point.items())]:
        inst, pin = point.rsplit("/", 1) if "/" in point else ("", point)
        if not inst:
            sys.exit(f"eco_patch: FAIL the output port {point} changes; ports are not patched")
        place_of[inst] = location.get(inst)
        connections.append([inst, pin, net, False])

    # Where the loads beyond a few microns of their driver lie farther than
    # the reach, one by one or together, they get a spare buffer beside the
    # driver, so that no weak cell drives a long wire: on a net of the
    # layout only the new loads count, since the old ones are routed already
    def driver_place(net):
        for inst, pin, other, output in connections:
            if output and other == net:
                return place_of.get(inst)
        return net_place(net)

    buffers = sorted(s for kind in args.buffer_kinds for s in spares.get(kind, []) if s[0] not in used)
    inserted = 0
    for net in sorted({c[2] for c in connections}):
        origin = driver_place(net)
        if origin is None:
            continue
        def reach(c):
            return abs(place_of[c[0]][0] - origin[0]) + abs(place_of[c[0]][1] - origin[1])
        loads = [c for c in connections if c[2] == net and not c[3] and place_of.get(c[0])]
        far = [c for c in loads if reach(c) > args.near]
        if not far or (max(reach(c) for c in far) <= args.reach and sum(reach(c) for c in far) <= args.reach):
            continue
        if not buffers:
            sys.exit(f"eco_patch: FAIL no free spare buffer for the long loads of {net}")
        best = min(buffers, key=lambda b: (abs(b[2] - origin[0]) + abs(b[3] - origin[1]), b[0]))
        buffers.remove(best)
        used[best[0]] = "buffer"
        place_of[best[0]] = (best[2], best[3])
        branch = "eco_" + re.sub(r"\W", "_", net) + "_far"
        for c in far:
            c[2] = branch
        connections.append([best[0], "A", net, False])
        connections.append([best[0], "Y", branch, True])
        by_kind[re.sub(r"_ASAP7_75t_\w+$", "", best[1])] += 1
        inserted += 1
        say(f"eco_patch: {len(far)} loads of {net} beyond {args.near:.0f} um from its driver at "
            f"({origin[0]:.1f}, {origin[1]:.1f}) behind {best[0]} at ({best[2]:.1f}, {best[3]:.1f})")
    say(f"eco_patch: {inserted} spare buffers for long loads")

    tcl = ["# Generated by scripts/eco_patch.py; do not edit",
           f"# {len(cells) + inserted} spare cells rewired, {len(index_point)} points moved to new nets, {len(direct)} to nets of the layout"]
    for inst, pin, net, output in connections:
        tcl.append(f"eco_connect {{{inst}}} {pin} {{{net}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    say("eco_patch: spares used by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(by_kind.items())))

    json.dump({"cut": cut, "targets": targets, "ident": ident, "assignment": assignment,
               "target_index": {point: i for i, point in enumerate(sorted(targets))},
               "gates": {k: [v[0], v[1], v[2], v[3]] for k, v in gates.items()}},
              open(os.path.join(args.work, "patch.json"), "w"), indent=1, sort_keys=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
