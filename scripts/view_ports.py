#!/usr/bin/env python3
# ==============================================================================
# view_ports.py: ports of the netlist view and its wrapper
# ==============================================================================
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def netlist_ports(path, module="nemours_bc"):
    """Bit names and directions of the module's ports, with their declarations."""
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            if re.match(rf"\s*module\s+{module}\b", line):
                break
        else:
            raise ValueError(f"{path}: no module {module}")
        header = line
        while ";" not in header:
            header += next(lines)
        order = re.findall(r"\w+", header[header.index("(") + 1:])
        declarations = {}
        for line in lines:
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                declarations[name] = (direction, high, low)
            elif line.strip() and not line.lstrip().startswith("//"):
                break
    missing = [name for name in order if name not in declarations]
    if missing:
        raise ValueError(f"{path}: ports without a declaration: {' '.join(missing)}")
    bits = {}
    for name in order:
        direction, high, low = declarations[name]
        if high is None:
            bits[name] = direction
            continue
        step = 1 if int(high) >= int(low) else -1
        for index in range(int(low), int(high) + step, step):
            bits[f"{name}[{index}]"] = direction
    return order, declarations, bits


def write_wrapper(path, module, order, declarations, instance):
    lines = [f"module {module} ({', '.join(order)});"]
    for name in order:
        direction, high, low = declarations[name]
        width = f"[{high}:{low}] " if high is not None else ""
        lines.append(f"  {direction} {width}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in order)
    lines.append(f"  nemours_bc {instance} (\n    {connections});")
    lines.append("endmodule")
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--wrapper", help="one-instance top to write")
    parser.add_argument("--module", default="nemours_bc_top")
    parser.add_argument("--instance", default="u_nbc")
    args = parser.parse_args()
    try:
        order, declarations, bits = netlist_ports(args.netlist)
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"view_ports: FAIL {error}")
    if args.wrapper:
        write_wrapper(args.wrapper, args.module, order, declarations, args.instance)
    print(f"view_ports: {len(order)} ports, {len(bits)} bits in {args.netlist}")


if __name__ == "__main__":
    main()
