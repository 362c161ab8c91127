#!/usr/bin/env python3
# =============================================================================
# gds_layers_changed.py: mask layers that differ between two GDS files
# =============================================================================
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}


def fail(text):
    print(f"gds_layers_changed: FAIL {text}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Layer names from the kit's layer properties
# -----------------------------------------------------------------------------
# Each entry reads "19 / 0 M1 drawing"; the mask name is kept for every
# datatype of its layer number.
def read_layer_names(path):
    names = {}
    masks = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.*\S)", entry.findtext("name") or "")
        if not match:
            continue
        number, datatype, words = int(match.group(1)), int(match.group(2)), match.group(3).split()
        purpose = words[-1].lower() if words[-1].lower() in PURPOSES else ""
        mask = " ".join(words[:-1] if purpose else words)
        names[(number, datatype)] = (mask, purpose)
        masks.setdefault(number, mask)
    return names, masks


def layer_name(number, datatype, names, masks):
    if (number, datatype) in names:
        return names[(number, datatype)]
    if number in masks:
        return masks[number], f"datatype {datatype}"
    return "", "not in the layer map"


# -----------------------------------------------------------------------------
# Hierarchy compared cell by cell
# -----------------------------------------------------------------------------
def shape_key(shape):
    return re.sub(r" props=.*$", "", shape.to_s())


# The instance's text starts with its cell's index, which differs between
# layouts, so the cell's name takes its place.
def instance_key(instance, cell_names):
    head, _, place = instance.to_s().partition(" ")
    return cell_names[head], place


def instance_names(layout):
    return {f"cell_index={cell.cell_index()}": cell.name for cell in layout.each_cell()}


def cell_content(layout, cell, cell_names):
    content = collections.Counter()
    for index in layout.layer_indexes():
        info = (layout.get_info(index).layer, layout.get_info(index).datatype)
        for shape in cell.shapes(index).each():
            content[(info, shape_key(shape))] += 1
    for instance in cell.each_inst():
        content[instance_key(instance, cell_names)] += 1
    return content


# Cells below the top whose content differs, and every cell above them
def changed_cells(before, after):
    names_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before.top_cell().cell_index()}
    names_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after.top_cell().cell_index()}
    index_before = instance_names(before)
    index_after = instance_names(after)
    changed = set(names_before) ^ set(names_after)
    for name in set(names_before) & set(names_after):
        if cell_content(before, names_before[name], index_before) != cell_content(after, names_after[name], index_after):
            changed.add(name)
    for layout in (before, after):
        for cell_index in layout.each_cell_bottom_up():
            cell = layout.cell(cell_index)
            if any(layout.cell(child).name in changed for child in cell.each_child_cell()):
                changed.add(cell.name)
    return changed


# Top-cell instances and shapes of one side that the other side lacks, as
# a new cell of that side's layout. Instances of a changed cell never match.
def top_only(layout, top, keys, other, other_top, other_keys, changed):
    other_instances = collections.Counter(other_keys)
    part = layout.create_cell(top.name + "_unmatched")
    for instance, key in zip(top.each_inst(), keys):
        if key[0] not in changed and other_instances[key] > 0:
            other_instances[key] -= 1
        else:
            part.insert(instance.cell_inst)

    for index in layout.layer_indexes():
        other_index = other.find_layer(layout.get_info(index))
        other_shapes = collections.Counter()
        if other_index is not None:
            other_shapes.update(shape_key(shape) for shape in other_top.shapes(other_index).each())
        for shape in top.shapes(index).each():
            key = shape_key(shape)
            if other_shapes[key] > 0:
                other_shapes[key] -= 1
            else:
                part.shapes(index).insert(shape)
    return part


# -----------------------------------------------------------------------------
# Geometry of the unmatched parts, one layer at a time
# -----------------------------------------------------------------------------
def unmatched_layer(layout, part, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region(), collections.Counter()
    region = db.Region(layout.begin_shapes(part, index))
    texts = collections.Counter((text.string, text.x, text.y)
                                for text in db.Texts(layout.begin_shapes(part, index)).each())
    return region, texts


# Both sides share every shape outside the unmatched parts, so the XOR of
# the flat layers lies inside the XOR of those parts. Only that window is
# flattened, from both sides.
def layer_xor(before, after, tops, number, datatype, window):
    flat = []
    for layout, top in zip((before, after), tops):
        index = layout.find_layer(number, datatype)
        region = db.Region()
        if index is not None:
            iterator = db.RecursiveShapeIterator(layout, top, index, window, False)
            region = db.Region(iterator)
        flat.append(region)
    return (flat[0] ^ flat[1]) & window


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="XOR of two GDS files by layer, top cell flattened")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allowed", required=True, type=lambda text: [mask for mask in re.split(r"[,\s]+", text) if mask],
                        help="mask layers that may change, separated by commas (M1,V0)")
    parser.add_argument("--layer-properties",
                        default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp"))
    args = parser.parse_args()
    started = time.time()

    if not os.path.isfile(args.layer_properties):
        fail(f"no layer properties {args.layer_properties}")
    names, masks = read_layer_names(args.layer_properties)
    unknown = [mask for mask in args.allowed if mask not in masks.values()]
    if unknown:
        fail(f"allowed layers not in the layer map: {' '.join(unknown)}")

    layouts = []
    for path in (args.before, args.after):
        if not os.path.isfile(path):
            fail(f"no GDS {path}")
        layout = db.Layout()
        layout.read(path)
        if len(list(layout.each_top_cell())) != 1:
            fail(f"{path} has {len(list(layout.each_top_cell()))} top cells")
        layouts.append(layout)
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu} um")
    if before.top_cell().name != after.top_cell().name:
        fail(f"top cells differ: {before.top_cell().name} and {after.top_cell().name}")

    changed = changed_cells(before, after)
    tops = (before.top_cell(), after.top_cell())
    keys = []
    for layout, top in zip(layouts, tops):
        cell_names = instance_names(layout)
        keys.append([instance_key(instance, cell_names) for instance in top.each_inst()])
    part_before = top_only(before, tops[0], keys[0], after, tops[1], keys[1], changed)
    part_after = top_only(after, tops[1], keys[1], before, tops[0], keys[0], changed)

    layers = set()
    for layout in layouts:
        layers.update((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())

    # Table
    square = before.dbu * before.dbu
    print(f"GDS XOR by layer, top cell {tops[0].name} flattened")
    print(f"  before: {args.before}")
    print(f"  after:  {args.after}")
    print(f"  cells below the top that differ: {len(changed - {tops[0].name})}, top-cell instances unmatched: "
          f"{part_before.child_instances()} before, {part_after.child_instances()} after")
    print()
    print(f"  {'layer':<9} {'mask':<10} {'purpose':<22} {'XOR um2':>12} {'polygons':>9} {'texts':>6}  result")
    changed_masks = collections.OrderedDict()
    forbidden = []
    for number, datatype in sorted(layers):
        mask, purpose = layer_name(number, datatype, names, masks)
        region_before, texts_before = unmatched_layer(before, part_before, number, datatype)
        region_after, texts_after = unmatched_layer(after, part_after, number, datatype)
        window = region_before ^ region_after
        xor = layer_xor(before, after, tops, number, datatype, window) if not window.is_empty() else db.Region()
        area = xor.area() * square
        texts = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())
        allowed = mask in args.allowed
        if xor.is_empty() and texts == 0:
            result = "unchanged"
        else:
            result = "changed" if allowed else "changed, not allowed"
            label = mask or f"{number}/{datatype}"
            changed_masks.setdefault(label, 0.0)
            changed_masks[label] += area
            if not allowed:
                forbidden.append(f"{label} ({number}/{datatype}) {area:.4g} um2, {texts} texts")
        print(f"  {number:>3}/{datatype:<5} {mask or '-':<10} {purpose or '-':<22} {area:12.6f} {xor.count():9d} {texts:6d}  {result}")

    print()
    print(f"gds_layers_changed: {len(layers)} layers compared in {time.time() - started:.0f} s, "
          f"allowed to change: {' '.join(args.allowed)}")
    if forbidden:
        fail(f"layers outside the allowed list changed: {'; '.join(forbidden)}")
    listed = ", ".join(f"{mask} {area:.4g} um2" for mask, area in changed_masks.items()) or "none"
    print(f"gds_layers_changed: PASS, changed mask layers: {listed}")


if __name__ == "__main__":
    main()
