#!/usr/bin/env python3
# =============================================================================
# pack_image.py: packs the model tensors into the memory image
# =============================================================================

import argparse
import sys

import nbc_model

WORD_BYTES = 32
ROW_FIELDS = 16
BANK_ROWS = 256
WEIGHT_BANKS = 4
PARAMETER_BANK = 4
USED_WEIGHT_WORDS = 1022
USED_PARAMETER_ROWS = 135
WINDOW_WORDS = 8

BLOCK_WORDS = 324
BLOCK_ROWS = 42
FINAL_WORD = 1012
FINAL_ROW = 134

BLOCK_TENSORS = [("WAd", (64, 9)), ("bAd", (64,)), ("sAd", (64,)),
                 ("WAp", (64, 64)), ("bAp", (64,)), ("sAp", (64,)),
                 ("WBd", (64, 9)), ("bBd", (64,)), ("sBd", (64,)),
                 ("WBp", (64, 64)), ("bBp", (64,)), ("sBp", (64,)),
                 ("WS1", (8, 64)), ("bS1", (8,)), ("sS1", (8,)),
                 ("WS2", (64, 8)), ("bS2", (64,)), ("sS2", (64,))]
TOP_TENSORS = [("Wfe", (64, 20)), ("bfe", (64,)), ("sfe", (64,)),
               ("WF", (5, 64)), ("bF", (5,))]

LIMITS = {"W": (-128, 127), "b": (-32768, 32767), "s": (0, 65535)}


class Layer:
    def __init__(self, name, label, tensor, kind, start, span):
        self.name = name
        self.label = label
        self.tensor = tensor
        self.kind = kind
        self.start = start
        self.span = span


# Memory layout

def weight_layers(model):
    layers = [Layer("front end", "Wfe", model.get("Wfe"), "outputs", 0, 40)]
    for b, block in enumerate(model.get("blocks", [])):
        B = 40 + BLOCK_WORDS * b
        for name, key, kind, offset, span in [
                ("A depthwise", "WAd", "outputs", 0, 18),
                ("A pointwise", "WAp", "outputs", 18, 128),
                ("B depthwise", "WBd", "outputs", 146, 18),
                ("B pointwise", "WBp", "outputs", 164, 128),
                ("SE layer 1", "WS1", "inputs", 292, 16),
                ("SE layer 2", "WS2", "outputs", 308, 16)]:
            layers.append(Layer("block %d %s" % (b, name), "block %d %s" % (b, key),
                                block.get(key), kind, B + offset, span))
    layers.append(Layer("final layer", "WF", model.get("WF"), "inputs", FINAL_WORD, 10))
    return [layer for layer in layers if isinstance(layer.tensor, list)]


def parameter_sets(model):
    sets = [Layer("front end bias", "bfe", model.get("bfe"), "b", 0, 4),
            Layer("front end scale", "sfe", model.get("sfe"), "s", 4, 4)]
    for b, block in enumerate(model.get("blocks", [])):
        P = 8 + BLOCK_ROWS * b
        for name, key, offset, span in [
                ("A depthwise", "Ad", 0, 4), ("A pointwise", "Ap", 8, 4),
                ("B depthwise", "Bd", 16, 4), ("B pointwise", "Bp", 24, 4),
                ("SE layer 1", "S1", 32, 1), ("SE layer 2", "S2", 34, 4)]:
            for kind, what, row in [("b", "bias", P + offset), ("s", "scale", P + offset + span)]:
                sets.append(Layer("block %d %s %s" % (b, name, what),
                                  "block %d %s%s" % (b, kind, key),
                                  block.get(kind + key), kind, row, span))
    sets.append(Layer("final layer bias", "bF", model.get("bF"), "b", FINAL_ROW, 1))
    return [layer for layer in sets if isinstance(layer.tensor, list)]


def weight_places(layer):
    # Lanes carry output channels, or input channels in the dot-product
    # layers. The tensor's own shape sets the stride, so an oversized tensor
    # spills out of its words instead of being cut to fit.
    rows = layer.tensor
    width = max((len(row) for row in rows if isinstance(row, list)), default=0)
    halves = -(-width // nbc_model.LANES)
    for r, row in enumerate(rows):
        for c, value in enumerate(row if isinstance(row, list) else []):
            if layer.kind == "outputs":
                word = layer.start + width * (r // nbc_model.LANES) + c
                lane = r % nbc_model.LANES
            else:
                word = layer.start + halves * r + c // nbc_model.LANES
                lane = c % nbc_model.LANES
            yield word, lane, value, (r, c)


def parameter_places(layer):
    for c, value in enumerate(layer.tensor):
        yield layer.start + c // ROW_FIELDS, c % ROW_FIELDS, value, (c,)


# Checks

def shape_of(tensor):
    if not isinstance(tensor, list):
        return None
    if tensor and all(isinstance(row, list) for row in tensor):
        widths = set(len(row) for row in tensor)
        return (len(tensor), widths.pop()) if len(widths) == 1 else ("ragged",)
    return (len(tensor),)


def check_shapes(model, errors):
    blocks = model.get("blocks")
    if not isinstance(blocks, list) or len(blocks) != nbc_model.BLOCKS:
        errors.append("the model has %s blocks, the engine runs %d"
                      % (len(blocks) if isinstance(blocks, list) else "no",
                         nbc_model.BLOCKS))
        blocks = blocks if isinstance(blocks, list) else []
    places = [("", model, TOP_TENSORS)]
    places += [("block %d " % b, block, BLOCK_TENSORS) for b, block in enumerate(blocks)]
    for prefix, holder, tensors in places:
        for key, shape in tensors:
            found = shape_of(holder.get(key))
            if found is None:
                errors.append("%s%s is missing" % (prefix, key))
            elif found != shape:
                errors.append("%s%s has shape %s, expected %s"
                              % (prefix, key, " x ".join(map(str, found)),
                                 " x ".join(map(str, shape))))


def check_values(layer, places, limits, errors):
    low, high = limits
    bad = [(index, value) for _, _, value, index in places
           if isinstance(value, bool) or not isinstance(value, int)
           or not low <= value <= high]
    for index, value in bad[:4]:
        errors.append("%s[%s] = %r is out of range %d to %d"
                      % (layer.label, "][".join(map(str, index)), value, low, high))
    if len(bad) > 4:
        errors.append("%s: %d more values out of range" % (layer.label, len(bad) - 4))


def spans(unit, numbers):
    numbers = sorted(set(numbers))
    runs = []
    for n in numbers:
        if runs and n == runs[-1][1] + 1:
            runs[-1][1] = n
        else:
            runs.append([n, n])
    text = ", ".join("%d" % a if a == b else "%d to %d" % (a, b) for a, b in runs)
    return "%s%s %s" % (unit, "s" if len(numbers) > 1 else "", text)


def check_places(layer, used, owners, unit, errors):
    outside = [u for u in used if not layer.start <= u < layer.start + layer.span]
    if outside:
        errors.append("%s does not fit its %s: it needs %s"
                      % (layer.name, spans(unit, range(layer.start, layer.start + layer.span)),
                         spans(unit, used)))
    shared = {}
    for u in used:
        if u in owners:
            shared.setdefault(owners[u], []).append(u)
        else:
            owners[u] = layer.name
    for other, numbers in shared.items():
        errors.append("%s shares %s with %s" % (layer.name, spans(unit, numbers), other))


def build_image(model):
    errors = []
    check_shapes(model, errors)

    words = {}
    owners = {}
    for layer in weight_layers(model):
        places = list(weight_places(layer))
        check_values(layer, places, LIMITS["W"], errors)
        used = sorted(set(word for word, _, _, _ in places))
        check_places(layer, used, owners, "word", errors)
        for bank in sorted(set(w // BANK_ROWS for w in used if w >= WEIGHT_BANKS * BANK_ROWS)):
            where = "the parameter bank" if bank == PARAMETER_BANK else "no bank at all"
            errors.append("%s puts weights in bank %d, %s (%s)"
                          % (layer.name, bank, where,
                             spans("word", [w for w in used if w // BANK_ROWS == bank])))
        for word, lane, value, _ in places:
            if isinstance(value, int) and 0 <= word < WEIGHT_BANKS * BANK_ROWS:
                words.setdefault(word, [0] * WORD_BYTES)[lane] = value & 0xFF

    rows = {}
    owners = {}
    for layer in parameter_sets(model):
        places = list(parameter_places(layer))
        check_values(layer, places, LIMITS[layer.kind], errors)
        used = sorted(set(row for row, _, _, _ in places))
        check_places(layer, used, owners, "row", errors)
        beyond = [row for row in used if row >= BANK_ROWS]
        if beyond:
            errors.append("%s runs past the parameter bank (%s)"
                          % (layer.name, spans("row", beyond)))
        for row, field, value, _ in places:
            if isinstance(value, int) and row < BANK_ROWS:
                rows.setdefault(row, [0] * ROW_FIELDS)[field] = value & 0xFFFF

    if errors:
        return None, errors
    return window_writes(words, rows), errors


# Window writes

def window_address(bank, row, word):
    return bank << 13 | row << 5 | word << 2


def window_writes(words, rows):
    writes = []
    for w in range(USED_WEIGHT_WORDS):
        data = words.get(w, [0] * WORD_BYTES)
        for n in range(WINDOW_WORDS):
            value = sum(data[4 * n + i] << (8 * i) for i in range(4))
            writes.append((window_address(w // BANK_ROWS, w % BANK_ROWS, n), value))
    for r in range(USED_PARAMETER_ROWS):
        fields = rows.get(r, [0] * ROW_FIELDS)
        for n in range(WINDOW_WORDS):
            value = fields[2 * n] | fields[2 * n + 1] << 16
            writes.append((window_address(PARAMETER_BANK, r, n), value))
    return writes


def format_image(writes, comment=None):
    return nbc_model.format_hex([paddr << 32 | data for paddr, data in writes], 12, comment)


def main():
    parser = argparse.ArgumentParser(
        description="Pack a model into the Nemours-BC memory image, or fail if it does not fit.")
    parser.add_argument("--model", required=True, help="model tensors (JSON)")
    parser.add_argument("--out", help="image file (image.hex format); without it only checks")
    args = parser.parse_args()

    try:
        model = nbc_model.load_model(args.model)
    except (OSError, ValueError) as problem:
        sys.exit("pack_image.py: error: cannot read %s: %s" % (args.model, problem))
    writes, errors = build_image(model)
    if errors:
        for message in errors:
            sys.stderr.write("pack_image.py: error: %s\n" % message)
        sys.stderr.write("pack_image.py: %d errors in %s, no image written\n"
                         % (len(errors), args.model))
        sys.exit(1)
    if args.out:
        with open(args.out, "w") as f:
            f.write(format_image(writes, "packed by model/pack_image.py from " + args.model))
    print("pack_image.py: %s fits: %d window writes" % (args.model, len(writes)))


if __name__ == "__main__":
    main()
