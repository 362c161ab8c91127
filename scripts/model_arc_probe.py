#!/usr/bin/env python3
# ==============================================================================
# model_arc_probe.py: does the timing model time output-to-output arcs
# ==============================================================================
import argparse
import re
import sys


def read_slack(path):
    table = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            table[fields[0]] = [None if value == "-" else float(value) for value in fields[1:]]
    if not table:
        raise ValueError(f"{path}: no ports")
    return table


def read_pins(path):
    """Each pin group of the model's cell, as text."""
    pins = {}
    name = None
    lines = []
    with open(path) as text:
        for line in text:
            found = re.match(r'^\s*pin\("?([^")]+)"?\)\s*\{', line)
            if found:
                if name is not None:
                    pins[name] = "".join(lines)
                name = found.group(1)
                lines = []
            if name is not None:
                lines.append(line)
    if name is not None:
        pins[name] = "".join(lines)
    if not pins:
        raise ValueError(f"{path}: no pin groups")
    return pins


def arcs_by_check(text):
    """Timing groups of a pin, by setup or hold."""
    groups = {"setup": "", "hold": ""}
    for group in text.split("timing()")[1:]:
        found = re.search(r"timing_type\s*:\s*(setup|hold)_", group)
        if found:
            groups[found.group(1)] += group
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slack", required=True, help="input slack with and without the arcs")
    parser.add_argument("--model", required=True, help="the view's model")
    parser.add_argument("--probe", required=True, help="the model written with the arcs disabled")
    parser.add_argument("--least", type=float, default=0.5, help="smallest change of slack shown, ps")
    options = parser.parse_args()

    slack = read_slack(options.slack)
    model = read_pins(options.model)
    probe = read_pins(options.probe)

    moved = []
    for port, (setup, hold, setup_without, hold_without) in slack.items():
        if port not in model or port not in probe:
            raise ValueError(f"{port}: no pin group in the models")
        written = arcs_by_check(model[port])
        rewritten = arcs_by_check(probe[port])
        for check, timed, without in (("setup", setup, setup_without), ("hold", hold, hold_without)):
            if timed is None or without is None or abs(without - timed) < options.least:
                continue
            if not written[check]:
                raise ValueError(f"{port}: no {check} arc in {options.model}")
            same = "unchanged" if written[check] == rewritten[check] else "changed"
            moved.append((port, f"{check} {timed:.2f} -> {without:.2f} ps", same))

    print(f"model_arc_probe: {len(slack)} inputs, {len(moved)} checks with slack moved by "
          f"{options.least} ps or more when the arcs between outputs are disabled")
    for port, change, same in moved:
        print(f"model_arc_probe: {port} {change}, its model arcs {same}")
    unchanged = sum(1 for _, _, same in moved if same == "unchanged")
    print(f"model_arc_probe: {unchanged} of {len(moved)} such checks have the same model arcs either way")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"model_arc_probe: {error}")
        sys.exit(1)
