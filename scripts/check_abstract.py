#!/usr/bin/env python3
# ==============================================================================
# check_abstract.py: LEF abstract against the routed database and netlist
# ==============================================================================
import argparse
import collections
import re
import sys
from decimal import Decimal

from view_ports import netlist_ports

SUPPLY_LAYER = "M7"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Pin sides as the Nemours-BC design specification (section 9) and the
# integration notes (section 2) place them, first match wins. A pin is on its
# side only where its shape touches that edge, because the top reaches it
# from outside the outline. A sample pin may end up to NOTCH_GAP short of the
# notch edge, which keeps its spacing to the notch's obstruction in the
# block, only if no obstruction of its layer lies in front of it, within
# the layer's spacing.
NOTCH_GAP = 1000
PIN_SPACING = 240
SIDES = [
    ("s_axis_", "notch"),
    ("m_axis_", "south"),
    ("", "west"),
]


def units(text):
    return int(Decimal(text) * 10000)


def read_facts(path):
    facts = collections.defaultdict(list)
    pins = collections.defaultdict(list)
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "pin" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                pins[name].append((direction, use, layer, tuple(map(units, words[5:9]))))
            elif words[0] in ("origin", "size") and len(words) == 3:
                facts[words[0]].append(tuple(map(units, words[1:3])))
            elif words[0] in ("overlap", "notch") and len(words) == 5:
                facts[words[0]].append(tuple(map(units, words[1:5])))
            elif words[0] == "obstructions" and len(words) == 3:
                facts["obstructions"].append((words[1], int(words[2])))
            elif words[0] == "class" and len(words) == 2:
                facts["class"].append(words[1])
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    return facts, pins


def lef_text_counts(path):
    """Pin shapes and obstruction rectangles as written, to see what the reader kept."""
    pins = collections.Counter()
    obstructions = collections.Counter()
    section = None
    pin = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                section, pin = "pin", words[1]
                pins[pin] += 0
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if section == "pin":
                    pins[pin] += 1
                elif section == "obs":
                    obstructions[layer] += 1
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: {words[0]} shapes are not compared: {line.strip()}")
    return pins, obstructions


def lef_obstruction_boxes(path):
    """Obstruction rectangles of each layer as written, in 0.1 nm."""
    boxes = collections.defaultdict(list)
    section = None
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) == 1:
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section == "obs":
                boxes[layer].append(tuple(units(word) for word in words[1:5]))
    return boxes


def microns(value):
    return f"{value / 10000:.4f}"


def sides_touched(box, width, height, notch):
    x0, y0, x1, y1 = box
    notch_x, notch_y = notch[0], notch[1]
    touched = []
    if x0 == 0:
        touched.append("west")
    if y0 == 0:
        touched.append("south")
    if x1 == width and y1 <= notch_y:
        touched.append("east")
    if y1 == height and x1 <= notch_x:
        touched.append("north")
    if x1 == notch_x and y0 >= notch_y:
        touched.append("notch")
    if y1 == notch_y and x0 >= notch_x:
        touched.append("notch floor")
    return touched


def inside_l(box, width, height, notch):
    x0, y0, x1, y1 = box
    in_box = 0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height
    in_notch = x1 > notch[0] and y1 > notch[1] and x0 < notch[2] and y0 < notch[3]
    return in_box and not in_notch


def expected_side(name):
    for prefix, side in SIDES:
        if name.startswith(prefix):
            return side
    return None


class Verdicts:
    def __init__(self):
        self.failed = 0

    def __call__(self, title, problems):
        if problems:
            self.failed += 1
            shown = "; ".join(problems[:6])
            more = f" and {len(problems) - 6} more" if len(problems) > 6 else ""
            print(f"check_abstract: FAIL {title}: {len(problems)}, {shown}{more}")
        else:
            print(f"check_abstract: PASS {title}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract as written")
    parser.add_argument("--lef-facts", required=True)
    parser.add_argument("--db-facts", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        lef, lef_pins = read_facts(args.lef_facts)
        db, db_pins = read_facts(args.db_facts)
        text_pins, text_obstructions = lef_text_counts(args.lef)
        obstruction_boxes = lef_obstruction_boxes(args.lef)
        _, _, ports = netlist_ports(args.netlist)
    except (OSError, ValueError, StopIteration) as error:
        sys.exit(f"check_abstract: FAIL {error}")
    verdict = Verdicts()

    # ------------------------------------------------------------------------
    # What the reader kept of the file
    # ------------------------------------------------------------------------
    problems = []
    read_shapes = {name: len(shapes) for name, shapes in lef_pins.items()}
    for name in sorted(set(text_pins) | set(read_shapes)):
        if text_pins.get(name, 0) != read_shapes.get(name, 0):
            problems.append(f"{name} {text_pins.get(name, 0)} shapes written, {read_shapes.get(name, 0)} read")
    read_obstructions = dict(lef["obstructions"])
    for layer in sorted(set(text_obstructions) | set(read_obstructions)):
        if text_obstructions.get(layer, 0) != read_obstructions.get(layer, 0):
            problems.append(f"{layer} obstructions {text_obstructions.get(layer, 0)} written, "
                            f"{read_obstructions.get(layer, 0)} read")
    if not text_obstructions.get("OVERLAP"):
        problems.append("no OVERLAP shape")
    verdict("abstract read whole, OVERLAP included", problems)

    # ------------------------------------------------------------------------
    # Outline: bounding box and L
    # ------------------------------------------------------------------------
    problems = []
    if lef["class"] != ["BLOCK"]:
        problems.append(f"class {' '.join(lef['class']) or 'missing'}, not BLOCK")
    if lef["origin"] != [(0, 0)] or db["origin"] != [(0, 0)]:
        problems.append("origin not at (0, 0)")
    if len(lef["size"]) != 1 or lef["size"] != db["size"]:
        problems.append(f"size {lef['size']} in the abstract, {db['size']} in the database")
    if len(db["notch"]) != 1:
        problems.append(f"{len(db['notch'])} notch blockages in the database")
    if problems:
        verdict("outline", problems)
        sys.exit(1)
    width, height = lef["size"][0]
    notch = db["notch"][0]
    if notch[2:] != (width, height):
        problems.append("the notch does not reach the north-east corner")
    overlaps = lef["overlap"]
    for index, box in enumerate(overlaps):
        if not inside_l(box, width, height, notch):
            problems.append(f"OVERLAP shape {index} leaves the L")
        for other in overlaps[index + 1:]:
            if max(box[0], other[0]) < min(box[2], other[2]) and max(box[1], other[1]) < min(box[3], other[3]):
                problems.append(f"OVERLAP shapes {index} and {overlaps.index(other)} overlap")
    l_area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    overlap_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in overlaps)
    if overlap_area != l_area:
        problems.append(f"OVERLAP covers {overlap_area / 1e8:.3f} um2 of an L of {l_area / 1e8:.3f} um2")
    verdict(f"outline {microns(width)} x {microns(height)} um, notch from "
            f"({microns(notch[0])}, {microns(notch[1])}), L from {len(overlaps)} OVERLAP shapes", problems)

    # ------------------------------------------------------------------------
    # Pin names and directions against the database and the netlist
    # ------------------------------------------------------------------------
    problems = []
    signals = {name for name, shapes in lef_pins.items() if shapes[0][1] == "SIGNAL"}
    for name in sorted(set(lef_pins) ^ set(db_pins)):
        side = "abstract" if name in lef_pins else "database"
        problems.append(f"{name} only in the {side}")
    for name in sorted(signals ^ set(ports)):
        side = "abstract" if name in signals else "netlist"
        problems.append(f"{name} only in the {side}")
    for name in sorted(set(lef_pins) & set(db_pins)):
        lef_kind = {shape[:2] for shape in lef_pins[name]}
        db_kind = {shape[:2] for shape in db_pins[name]}
        if lef_kind != db_kind:
            problems.append(f"{name} {sorted(lef_kind)} in the abstract, {sorted(db_kind)} in the database")
        elif name in ports and lef_pins[name][0][0] != ports[name].upper():
            problems.append(f"{name} {lef_pins[name][0][0]} in the abstract, {ports[name]} in the netlist")
    verdict(f"{len(signals)} signal pins match the database and the netlist by name and direction", problems)

    # ------------------------------------------------------------------------
    # Pin shapes and layers against the database
    # ------------------------------------------------------------------------
    problems = []
    for name in sorted(set(lef_pins) & set(db_pins)):
        lef_shapes = sorted(shape[2:] for shape in lef_pins[name])
        db_shapes = sorted(shape[2:] for shape in db_pins[name])
        if lef_shapes != db_shapes:
            layer, box = lef_shapes[0]
            problems.append(f"{name} at {layer} ({microns(box[0])}, {microns(box[1])}) in the abstract, "
                            f"not as in the database")
    for name, use in SUPPLIES.items():
        shapes = lef_pins.get(name, [])
        if not shapes:
            problems.append(f"no supply pin {name}")
        elif {shape[1] for shape in shapes} != {use} or {shape[2] for shape in shapes} != {SUPPLY_LAYER}:
            problems.append(f"{name} not a {use} pin on {SUPPLY_LAYER} alone")
    verdict(f"pin shapes as in the database, supplies on {SUPPLY_LAYER}", problems)

    # ------------------------------------------------------------------------
    # Pin sides
    # ------------------------------------------------------------------------
    problems = []
    summary = collections.defaultdict(lambda: collections.Counter())
    for name in sorted(signals):
        side = expected_side(name)
        for direction, use, layer, box in lef_pins[name]:
            touched = sides_touched(box, width, height, notch)
            summary[side][(layer, "touching " + (" ".join(touched) or "none"))] += 1
            if not inside_l(box, width, height, notch):
                problems.append(f"{name} outside the L")
            elif side == "notch" and "notch" not in touched and 0 < notch[0] - box[2] <= NOTCH_GAP:
                front = (box[2], box[1] - PIN_SPACING, notch[0], box[3] + PIN_SPACING)
                blocking = [other for other in obstruction_boxes.get(layer, [])
                            if other[0] < front[2] and other[2] > front[0] and other[1] < front[3] and other[3] > front[1]]
                if blocking:
                    problems.append(f"{name} on {layer}: {len(blocking)} obstructions between it and the notch edge, "
                                    f"such as ({microns(blocking[0][0])}, {microns(blocking[0][1])})")
                else:
                    summary[side][(layer, f"within {microns(NOTCH_GAP)} um of it, clear")] += 1
                    summary[side][(layer, "touching " + (" ".join(touched) or "none"))] -= 1
            elif side not in touched:
                if side == "notch":
                    gap = microns(notch[0] - box[2])
                else:
                    gap = microns(box[0] if side == "west" else box[1])
                problems.append(f"{name} on {layer} at ({microns(box[0])}, {microns(box[1])}), "
                                f"{gap} um from the {side} edge")
    for side, counts in summary.items():
        found = ", ".join(f"{count} on {layer} {touched}" for (layer, touched), count in sorted(counts.items())
                          if count)
        print(f"check_abstract: pins of the {side} edge: {found}")
    verdict("every signal pin touches its edge, or faces the notch edge with nothing in between", problems)

    if verdict.failed:
        print(f"check_abstract: FAIL, checks failed: {verdict.failed}")
        sys.exit(1)
    print("check_abstract: PASS")


if __name__ == "__main__":
    main()
