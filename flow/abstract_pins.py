# ==============================================================================
# abstract_pins.py: exact obstructions around the abstract's pins
# ==============================================================================
# The abstract's obstructions grow each shape and merge them, so they cover
# the pins and form wide strips beside them. A wide shape needs three times
# the spacing on M4 and M5, and a top router then leaves violations at the
# pins. Around each pin, out to the block's edge and a margin beyond, the
# merged obstructions are replaced by the block's exact shapes.
import argparse
import re
import sys
from collections import defaultdict

BUCKET = 5000


def to_nm(text):
    return int(round(float(text) * 1000))


def read_abstract(path):
    """Lines, pin rectangles by layer, and obstruction rectangles by layer."""
    with open(path) as source:
        lines = source.read().split("\n")
    pins = []
    supplies = set()
    obstructions = defaultdict(list)
    section = None
    layer = None
    for line in lines:
        found = re.match(r"^  PIN (\S+)$", line)
        if found:
            section = ("pin", found.group(1))
        elif line == "  OBS":
            section = ("obs", None)
        elif re.match(r"^  END", line):
            section = None
        if section and section[0] == "pin" and re.match(r"^\s+USE (POWER|GROUND) ;", line):
            supplies.add(section[1])
        found = re.match(r"^\s+LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and section:
            box = tuple(to_nm(value) for value in found.groups())
            if section[0] == "pin":
                pins.append((section[1], layer, box))
            else:
                obstructions[layer].append(box)
    # Supply pins are the block's straps, which the top joins from above
    pins = [pin for pin in pins if pin[0] not in supplies]
    return lines, pins, obstructions


def read_size(lines):
    for line in lines:
        found = re.match(r"^\s+SIZE (\S+) BY (\S+) ;", line)
        if found:
            return to_nm(found.group(1)), to_nm(found.group(2))
    raise ValueError("no SIZE in the abstract")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    """Parts of box outside hole."""
    if not overlap(box, hole):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if hole[1] > y0:
        parts.append((x0, y0, x1, hole[1]))
    if hole[3] < y1:
        parts.append((x0, hole[3], x1, y1))
    low, high = max(y0, hole[1]), min(y1, hole[3])
    if hole[0] > x0:
        parts.append((x0, low, hole[0], high))
    if hole[2] < x1:
        parts.append((hole[2], low, x1, high))
    return parts


def buckets(box):
    for x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        for y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
            yield x, y


def pin_windows(pins, edges, margin):
    """Each pin's shape stretched to the nearest edge of the L, grown by the margin."""
    windows = []
    for name, layer, box in pins:
        best = None
        for side, axis, position, low, high in edges:
            span = (box[1], box[3]) if axis == "x" else (box[0], box[2])
            if span[0] < low or span[1] > high:
                continue
            inner = (box[0], box[2]) if axis == "x" else (box[1], box[3])
            distance = min(abs(inner[0] - position), abs(inner[1] - position))
            if best is None or distance < best[0]:
                best = (distance, side, axis, position)
        if best is None:
            raise ValueError(f"pin {name} faces no edge of the outline")
        _, side, axis, position = best
        x0, y0, x1, y1 = box
        if axis == "x":
            x0, x1 = min(x0, position), max(x1, position)
        else:
            y0, y1 = min(y0, position), max(y1, position)
        windows.append((name, side, (x0 - margin, y0 - margin, x1 + margin, y1 + margin)))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract with merged obstructions, rewritten")
    parser.add_argument("--exact", required=True, help="abstract of the same block with exact shapes")
    parser.add_argument("--margin", type=float, default=0.3, help="um around each pin's way to the edge")
    options = parser.parse_args()

    lines, pins, merged = read_abstract(options.abstract)
    _, _, exact = read_abstract(options.exact)
    if not pins:
        raise ValueError(f"{options.abstract}: no pins")
    layers = [layer for layer in merged if layer != "OVERLAP"]
    width, height = read_size(lines)
    # The L's upper arm ends at the notch's west side
    if len(merged.get("OVERLAP", [])) != 2:
        raise ValueError(f"{options.abstract}: the L is not two OVERLAP rectangles")
    upper = max(merged["OVERLAP"], key=lambda box: box[3])
    notch_x, notch_y = upper[2], upper[1]
    if not (0 < notch_x < width and 0 < notch_y < height):
        raise ValueError(f"{options.abstract}: no notch in the OVERLAP shape")

    # Edges of the L: side, the axis they cross, position and extent
    edges = [("west", "x", 0, 0, height),
             ("south", "y", 0, 0, width),
             ("east", "x", width, 0, notch_y),
             ("notch", "y", notch_y, notch_x, width),
             ("notch", "x", notch_x, notch_y, height),
             ("north", "y", height, 0, notch_x)]
    windows = pin_windows(pins, edges, to_nm(options.margin))

    index = defaultdict(list)
    for number, (_, _, box) in enumerate(windows):
        for key in buckets(box):
            index[key].append(number)

    def near(box):
        return sorted({number for key in buckets(box) for number in index.get(key, [])})

    # Merged obstructions with the windows cut out, exact shapes inside them
    result = {}
    for layer in layers:
        kept = []
        for box in merged[layer]:
            parts = [box]
            for number in near(box):
                parts = [piece for part in parts for piece in subtract(part, windows[number][2])]
            kept.extend(parts)
        added = set()
        for box in exact.get(layer, []):
            for number in near(box):
                window = windows[number][2]
                if overlap(box, window):
                    added.add((max(box[0], window[0]), max(box[1], window[1]),
                               min(box[2], window[2]), min(box[3], window[3])))
        result[layer] = kept + sorted(added)
        print(f"abstract_pins: {layer}: {len(merged[layer])} merged obstructions, "
              f"{len(kept)} after the windows, {len(added)} exact shapes inside them")

    sides = defaultdict(int)
    for _, side, _ in windows:
        sides[side] += 1
    print(f"abstract_pins: {len(windows)} pin windows, " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    # Obstruction section written again, the OVERLAP layer last as before
    start = lines.index("  OBS")
    end = next(number for number in range(start, len(lines)) if lines[number] == "  END")
    overlap_lines = []
    keep = False
    for line in lines[start + 1:end]:
        found = re.match(r"^\s+LAYER (\S+) ;", line)
        if found:
            keep = found.group(1) == "OVERLAP"
        if keep:
            overlap_lines.append(line)
    if not overlap_lines:
        raise ValueError(f"{options.abstract}: no OVERLAP layer in the obstructions")
    section = ["  OBS"]
    for layer in layers:
        section.append(f"    LAYER {layer} ;")
        section.extend("     RECT  %.3f %.3f %.3f %.3f ;" % tuple(value / 1000 for value in box) for box in result[layer])
    section.extend(overlap_lines)
    lines[start:end] = section
    with open(options.abstract, "w") as target:
        target.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"abstract_pins: {error}")
        sys.exit(1)
