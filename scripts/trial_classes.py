#!/usr/bin/env python3
# ==============================================================================
# trial_classes.py: worst path of each class, by stage
# ==============================================================================
"""Reads the path blocks that trial_classes.tcl writes after its class table
and gives, for the worst path of each class, its stages, thresholds, cell and
wire delay, fanout and clock latencies."""

import re
import sys

BLOCK = re.compile(r"^=== (.+) (-?\d+\.\d) ps$")
OUTPUT_PIN = re.compile(r"^\s+(\d+)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d) [v^] (\S+) \((\S+)\)$")
INPUT_PIN = re.compile(r"^\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d) [v^] (\S+) \((\S+)\)$")
PORT_PIN = re.compile(r"^\s+(?:(\d+)\s+(-?\d+\.\d)\s+)?(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d) [v^] (\S+) \((in|out)\)$")
LATENCY = re.compile(r"^\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+clock network delay \((propagated|ideal)\)$")
STEP = re.compile(r"^\s+(?:(-?\d+\.\d)\s+)?(-?\d+\.\d)\s+(-?\d+\.\d)\s+(?:[v^] )?(clock \S+ \((rise|fall) edge\)|clock uncertainty|"
                  r"clock reconvergence pessimism|library (setup|hold) time|input external delay|output external delay)$")
TOTAL = re.compile(r"^\s+(-?\d+\.\d)\s+(data arrival time|data required time)$")
CLOCK_PIN = re.compile(r"^\s+(?:-?\d+\.\d\s+){1,3}[v^] \S+/(CLK|clk) \((\S+)\)$")
SLACK = re.compile(r"^\s+(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|Corner): |^\s+\(|^Fanout\s+Cap\s+Slew|^-+$|^\s*$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def fail(text):
    print(f"trial_classes: FAIL {text}")
    sys.exit(1)


def read_blocks(path):
    blocks = []
    with open(path) as channel:
        lines = channel.read().split("\n")
    if not lines[0].startswith("trial_classes: "):
        fail(f"{path} has no title line")
    index = 1
    while index < len(lines) and not lines[index].startswith("==="):
        index += 1
    for line in lines[index:]:
        match = BLOCK.match(line)
        if match:
            blocks.append({"class": match.group(1), "listed": float(match.group(2)), "lines": []})
        elif blocks:
            blocks[-1]["lines"].append(line)
        elif line.strip():
            fail(f"{path}: text before the first path: {line}")
    if not blocks:
        fail(f"{path} has no paths")
    return blocks


def measure(block, path):
    figures = {"cells": 0, "R": 0, "L": 0, "SL": 0, "cell_ps": 0.0, "wire_ps": 0.0, "fanout": 0,
               "latencies": [], "crpr": 0.0, "slack": None, "start": None, "end": None}
    for line in block["lines"]:
        if line.startswith("Startpoint: "):
            figures["start"] = line.split()[1]
        elif line.startswith("Endpoint: "):
            figures["end"] = line.split()[1]
        if HEADER.match(line) or TOTAL.match(line):
            continue
        match = LATENCY.match(line)
        if match:
            figures["latencies"].append(float(match.group(1)))
            continue
        match = STEP.match(line)
        if match:
            if match.group(4) == "clock reconvergence pessimism":
                figures["crpr"] = float(match.group(2))
            continue
        if CLOCK_PIN.match(line):
            continue
        match = OUTPUT_PIN.match(line)
        if match:
            fanout, _, _, delay, _, _, cell = match.groups()
            figures["cells"] += 1
            figures["cell_ps"] += float(delay)
            figures["fanout"] = max(figures["fanout"], int(fanout))
            flavour = FLAVOUR.search(cell)
            if flavour:
                figures[flavour.group(1)] += 1
            continue
        match = PORT_PIN.match(line)
        if match:
            figures["wire_ps"] += float(match.group(4))
            continue
        match = INPUT_PIN.match(line)
        if match:
            figures["wire_ps"] += float(match.group(2))
            continue
        match = SLACK.match(line)
        if match:
            figures["slack"] = float(match.group(1))
            continue
        fail(f"{path}: unparsed line in the {block['class']} path: {line}")
    if figures["slack"] is None or figures["cells"] == 0 or len(figures["latencies"]) != 2:
        fail(f"{path}: the {block['class']} path lacks its slack, cells or two clock latencies")
    if abs(figures["slack"] - block["listed"]) > 0.1:
        fail(f"{path}: the {block['class']} path reads {figures['slack']} ps, the class table {block['listed']} ps")
    return figures


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: trial_classes.py REPORT...")
    for path in sys.argv[1:]:
        blocks = read_blocks(path)
        with open(path) as channel:
            print(channel.readline().rstrip())
        print(f"  {'class':<24} {'slack':>7} {'cells':>5} {'R/L/SL':>10} {'cell ps':>8} {'wire ps':>8} "
              f"{'fanout':>6} {'launch':>7} {'capture':>7}  startpoint -> endpoint")
        seen = set()
        for block in blocks:
            if block["class"] in seen:
                continue
            seen.add(block["class"])
            figures = measure(block, path)
            flavours = f"{figures['R']}/{figures['L']}/{figures['SL']}"
            capture = figures["latencies"][1] + figures["crpr"]
            print(f"  {block['class']:<24} {figures['slack']:7.1f} {figures['cells']:5d} {flavours:>10} "
                  f"{figures['cell_ps']:8.1f} {figures['wire_ps']:8.1f} {figures['fanout']:6d} "
                  f"{figures['latencies'][0]:7.1f} {capture:7.1f}  {figures['start']} -> {figures['end']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
