#!/usr/bin/env python3
# ==============================================================================
# check_gds.py: GDS top cell, outline and pin labels
# ==============================================================================
import argparse
import collections
import os
import re
import sys

import klayout.db as db

from check_abstract import read_facts

DESIGN = "nemours_bc"


def label_layers(technology):
    """GDS layer and datatype of each metal's labels, from the kit's layer map."""
    with open(technology) as text:
        entries = re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text.read())
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef-facts", required=True)
    args = parser.parse_args()
    technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")

    try:
        facts, pins = read_facts(args.lef_facts)
        labels_of = label_layers(technology)
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, ValueError, RuntimeError) as error:
        sys.exit(f"check_gds: FAIL {error}")
    if not labels_of or not pins or len(facts["size"]) != 1:
        sys.exit("check_gds: FAIL no label layers in the layer map, or no pins or size in the abstract")
    failed = 0

    # ------------------------------------------------------------------------
    # Top cell and outline
    # ------------------------------------------------------------------------
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        print(f"check_gds: FAIL top cells {' '.join(tops) or 'none'}, not {DESIGN} alone")
        sys.exit(1)
    top = layout.top_cell()
    width, height = (value / 10000 for value in facts["size"][0])
    outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    if top.bbox() != outline:
        failed += 1
        print(f"check_gds: FAIL {DESIGN} spans {top.dbbox()}, the abstract {outline.to_dtype(layout.dbu)}")
    else:
        print(f"check_gds: PASS top cell {DESIGN}, {width:.4f} x {height:.4f} um as the abstract")

    # ------------------------------------------------------------------------
    # One label on every pin
    # ------------------------------------------------------------------------
    texts = collections.defaultdict(list)
    for (name, datatype) in set(labels_of.values()):
        index = layout.find_layer(name, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            texts[(name, datatype)].append((shape.text_string, shape.text_dpos))
    problems = []
    for name in sorted(pins):
        found = False
        for direction, use, layer, (x0, y0, x1, y1) in pins[name]:
            pin_box = db.DBox(x0 / 10000, y0 / 10000, x1 / 10000, y1 / 10000)
            for string, position in texts.get(labels_of.get(layer), []):
                if string == name and pin_box.contains(position):
                    found = True
        if not found:
            problems.append(name)
    label_count = sum(len(found) for found in texts.values())
    if problems:
        failed += 1
        print(f"check_gds: FAIL pins without a label on their shape, {len(problems)}: {' '.join(problems[:8])}")
    else:
        print(f"check_gds: PASS {len(pins)} pins, each labelled on its shape ({label_count} labels)")

    if failed:
        sys.exit(1)
    print("check_gds: PASS")


if __name__ == "__main__":
    main()
