#!/usr/bin/env python3
# =============================================================================
# nbc_model.py: bit-exact reference model of the Nemours-BC engine
# =============================================================================

import argparse
import json
import os
import sys
from operator import mul

CHANNELS = 64
LANES = 32
STRIDE = 5
FRONT_TAPS = 20
FRONT_LEAD = 15
CLASSES = 5
BLOCKS = 3
MAX_T = 256

HEADER_BIT = 1 << 16
ERROR_BIT = 1 << 28

INPUT_DIGITS = 21
OUTPUT_DIGITS = 9


# Arithmetic

def wrap24(v):
    return ((v + (1 << 23)) & 0xFFFFFF) - (1 << 23)


def rhe(v, s):
    q = v >> s
    r = v - (q << s)
    half = 1 << (s - 1)
    if r > half:
        return q + 1
    if r == half:
        return q + (q & 1)
    return q


def sat8(v):
    return -128 if v < -128 else 127 if v > 127 else v


def relu(v):
    return v if v > 0 else 0


def requant(acc, scale):
    return sat8(rhe(acc * scale, 16))


def acc24(bias, weights, values):
    return wrap24(bias + sum(map(mul, weights, values)))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Layers up to the accumulator

def normalize(x, offset, scale_q115):
    return sat8(rhe((x - offset) * scale_q115, 15))


def front_end_acc(xn, weights, bias):
    padded = [0] * FRONT_LEAD + xn
    rows = []
    for t in range(len(xn) // STRIDE):
        window = padded[STRIDE * t:STRIDE * t + FRONT_TAPS]
        rows.append([acc24(b, w, window) for w, b in zip(weights, bias)])
    return rows


def depthwise_acc(X, d, weights, bias):
    T = len(X)
    pad = [0] * (4 * d)
    rows = [[0] * CHANNELS for _ in range(T)]
    for c in range(CHANNELS):
        column = pad + [row[c] for row in X] + pad
        w, b = weights[c], bias[c]
        for t in range(T):
            rows[t][c] = acc24(b, w, column[t:t + 8 * d + 1:d])
    return rows


def pointwise_acc(X, weights, bias):
    return [[acc24(b, w, row) for w, b in zip(weights, bias)] for row in X]


def requant_rows(acc, scale, rectify):
    rows = []
    for row in acc:
        values = [requant(a, s) for a, s in zip(row, scale)]
        rows.append([relu(v) for v in values] if rectify else values)
    return rows


# Network

def front_end(xn, model):
    acc = front_end_acc(xn, model["Wfe"], model["bfe"])
    return requant_rows(acc, model["sfe"], True)


def chunk_mean(Z):
    T = len(Z)
    S = [sum(row[c] for row in Z) for c in range(CHANNELS)]
    R = 65536 // T
    M = [sat8(rhe(s * R, 16)) for s in S]
    return S, M


def gates(M, block):
    H = requant_rows(pointwise_acc([M], block["WS1"], block["bS1"]), block["sS1"], True)[0]
    gate = requant_rows(pointwise_acc([H], block["WS2"], block["bS2"]), block["sS2"], False)[0]
    G = [g + 128 for g in gate]
    return H, G


def rescale(Z, G, X):
    return [[relu(sat8(rhe(z * g, 8) + x)) for z, g, x in zip(z_row, G, x_row)]
            for z_row, x_row in zip(Z, X)]


def residual_block(X, d, block):
    U = requant_rows(depthwise_acc(X, d, block["WAd"], block["bAd"]), block["sAd"], False)
    A = requant_rows(pointwise_acc(U, block["WAp"], block["bAp"]), block["sAp"], True)
    V = requant_rows(depthwise_acc(A, d, block["WBd"], block["bBd"]), block["sBd"], False)
    Z = requant_rows(pointwise_acc(V, block["WBp"], block["bBp"]), block["sBp"], False)
    S, M = chunk_mean(Z)
    H, G = gates(M, block)
    Y = rescale(Z, G, X)
    return dict(U=U, A=A, V=V, Z=Z, S=S, M=M, H=H, G=G, Y=Y)


def final_layer(Y, model):
    return pointwise_acc(Y, model["WF"], model["bF"])


def greedy_ctc(L):
    best_list, quality_list, bases = [], [], []
    previous = 0
    for logits in L:
        top = max(logits)
        best = logits.index(top)
        second = max(logits[:best] + logits[best + 1:])
        quality = min(255, (top - second) >> 3)
        if best != 0 and best != previous:
            bases.append((best, quality))
        previous = best
        best_list.append(best)
        quality_list.append(quality)
    return best_list, quality_list, bases


def run_network(model, xn):
    trace = dict(xn=xn)
    X = trace["F"] = front_end(xn, model)
    for b in range(BLOCKS):
        block = residual_block(X, b + 1, model["blocks"][b])
        for name, tensor in block.items():
            trace[name + str(b)] = tensor
        X = block["Y"]
    trace["L"] = final_layer(X, model)
    trace["best"], trace["quality"], trace["bases"] = greedy_ctc(trace["L"])
    return trace


# Stream level

def base_beat(tag, base, quality):
    return (tag | quality << 16 | base << 24, 0)


def last_beat(tag, error=False):
    return (tag | (ERROR_BIT if error else 0), 1)


def parse_header(tdata, tuser):
    return dict(tag=tuser & 0xFFFF,
                offset=signed(tdata, 16),
                scale=signed(tdata >> 16, 16),
                T=(tdata >> 32) & 0x1FF,
                samples=[])


def sample_beat_values(tdata):
    return [signed(tdata >> (16 * j), 16) for j in range(4)]


def run_chunk(model, chunk):
    count = STRIDE * chunk["T"]
    delivered = chunk["samples"][:count]
    xn = [normalize(x, chunk["offset"], chunk["scale"]) for x in delivered]
    xn += [0] * (count - len(xn))
    trace = run_network(model, xn)
    trace["header"] = dict((k, chunk[k]) for k in ("tag", "T", "offset", "scale"))
    trace["header"]["delivered"] = len(delivered)
    beats = [base_beat(chunk["tag"], base, quality)
             for base, quality in trace["bases"]]
    beats.append(last_beat(chunk["tag"]))
    return beats, trace


def run_stream(model, beats, traces=None):
    # A chunk is computed once its last expected beat or its TLAST arrives, as
    # in the engine, so one left without TLAST at the end of the list still
    # gives its output if all of its samples came.
    out = []
    state = "header"
    chunk = None
    for tdata, tuser, tlast in beats:
        if state == "header":
            if not tuser & HEADER_BIT:
                continue
            chunk = parse_header(tdata, tuser)
            state = "samples" if 1 <= chunk["T"] <= MAX_T else "drop"
        elif state == "samples":
            chunk["samples"].extend(sample_beat_values(tdata))

        if state == "samples" and (tlast or len(chunk["samples"]) >= STRIDE * chunk["T"]):
            chunk_beats, trace = run_chunk(model, chunk)
            out.extend(chunk_beats)
            if traces is not None:
                traces.append(trace)
            state = "surplus"

        if tlast:
            if state == "drop":
                out.append(last_beat(chunk["tag"], error=True))
            state = "header"
    return out


# Hex files

def encode_input_beat(tdata, tuser, tlast):
    return (tlast & 1) << 81 | (tuser & 0x1FFFF) << 64 | (tdata & (1 << 64) - 1)


def decode_input_beat(value):
    return (value & (1 << 64) - 1, (value >> 64) & 0x1FFFF, (value >> 81) & 1)


def encode_output_beat(tdata, tlast):
    return (tlast & 1) << 32 | (tdata & 0xFFFFFFFF)


def format_hex(values, digits, comment=None):
    lines = ["// " + comment] if comment else []
    lines.append("%0*x" % (digits, len(values)))
    lines.extend("%0*x" % (digits, v) for v in values)
    return "\n".join(lines) + "\n"


def read_hex(path):
    with open(path) as f:
        words = [line.split("//")[0].strip() for line in f]
    values = [int(w, 16) for w in words if w]
    if not values or values[0] != len(values) - 1:
        raise ValueError("%s: count line does not match %d data lines"
                         % (path, len(values) - 1))
    return values[1:]


def read_input_beats(path):
    return [decode_input_beat(v) for v in read_hex(path)]


def format_output_beats(beats, comment=None):
    return format_hex([encode_output_beat(*b) for b in beats], OUTPUT_DIGITS, comment)


def load_model(path):
    with open(path) as f:
        return json.load(f)


# Dump

BLOCK_DUMP = [("U", "rows", 4), ("A", "rows", 4), ("V", "rows", 4), ("Z", "rows", 4),
              ("S", "line", 6), ("M", "line", 4), ("H", "line", 4), ("G", "line", 4),
              ("Y", "rows", 4)]


def dump_files():
    files = [("xn", "samples", 4), ("F", "rows", 4)]
    for b in range(BLOCKS):
        files += [(name + str(b), layout, width) for name, layout, width in BLOCK_DUMP]
    return files + [("L", "rows", 8), ("best", "column", 1), ("quality", "column", 3)]


def dump_text(tensor, layout, width):
    if layout == "samples":
        rows = [tensor[i:i + STRIDE] for i in range(0, len(tensor), STRIDE)]
    elif layout == "line":
        rows = [tensor]
    elif layout == "column":
        rows = [[v] for v in tensor]
    else:
        rows = tensor
    return "".join(" ".join("%*d" % (width, v) for v in row) + "\n" for row in rows)


def describe_beat(tdata, tlast):
    return ("tlast %d  tag %04x  quality %3d  base %d  error %d\n"
            % (tlast, tdata & 0xFFFF, (tdata >> 16) & 0xFF, (tdata >> 24) & 7,
               bool(tdata & ERROR_BIT)))


def write_dump(directory, traces, beats):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "beats.txt"), "w") as f:
        f.writelines(describe_beat(*b) for b in beats)
    for n, trace in enumerate(traces):
        chunk_dir = os.path.join(directory, "chunk%d" % n)
        os.makedirs(chunk_dir, exist_ok=True)
        with open(os.path.join(chunk_dir, "header.txt"), "w") as f:
            header = trace["header"]
            f.write("tag %04x\nT %d\noffset %d\nscale %d\ndelivered %d\n"
                    % (header["tag"], header["T"], header["offset"], header["scale"],
                       header["delivered"]))
        for name, layout, width in dump_files():
            with open(os.path.join(chunk_dir, name + ".txt"), "w") as f:
                f.write(dump_text(trace[name], layout, width))


# Command line

def main():
    parser = argparse.ArgumentParser(
        description="Run input beats through the Nemours-BC reference model and "
                    "print the base-call beats in the expect format.",
        epilog="The dump holds beats.txt and one folder per computed chunk "
               "(chunk0, chunk1 ...) with header.txt and one file per tensor: "
               "xn (5 samples a line), F, U0 A0 V0 Z0 Y0 and so on (64 channels "
               "a line), S0 M0 H0 G0 (one line), L (5 logits a line), best and "
               "quality. Every per-timestep file has one line per timestep.")
    parser.add_argument("--model", required=True, help="model tensors (JSON)")
    parser.add_argument("--chunk", required=True, help="input beats (chunk_NAME.hex format)")
    parser.add_argument("--out", help="write the output beats here instead of stdout")
    parser.add_argument("--dump", metavar="DIR", help="write every intermediate tensor")
    args = parser.parse_args()

    model = load_model(args.model)
    traces = []
    beats = run_stream(model, read_input_beats(args.chunk), traces)
    text = format_output_beats(beats)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    else:
        sys.stdout.write(text)
    if args.dump:
        write_dump(args.dump, traces, beats)


if __name__ == "__main__":
    main()
