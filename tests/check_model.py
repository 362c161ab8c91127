#!/usr/bin/env python3
# =============================================================================
# check_model.py: self-check of the reference model and test vectors
# =============================================================================

import filecmp
import os
import subprocess
import sys
import tempfile
import time
from fractions import Fraction

TESTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(TESTS)
MODEL_DIR = os.path.join(ROOT, "model")
CASES = os.path.join(TESTS, "cases")
FAULTS = os.path.join(TESTS, "faults")
sys.path.insert(0, MODEL_DIR)

import nbc_model as nbc  # noqa: E402

HAND_WRITTEN = {"README.rst"}
FAULT_MESSAGES = ["does not fit", "shares", "the parameter bank", "out of range",
                  "has shape", "blocks"]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def run(*arguments):
    return subprocess.run([sys.executable] + list(arguments), cwd=ROOT,
                          capture_output=True, text=True)


# Arithmetic

def check_arithmetic():
    for s in (1, 8, 15, 16):
        for v in list(range(-5 << s, 5 << s, 1 << max(0, s - 3))) + [-(1 << 39), (1 << 39) - 1]:
            check(nbc.rhe(v, s) == round(Fraction(v, 1 << s)),
                  "rhe(%d, %d) is not the nearest integer with ties to even" % (v, s))
    check([nbc.sat8(v) for v in (-129, -128, 127, 128)] == [-128, -128, 127, 127], "sat8 limits")
    check(nbc.wrap24((1 << 23) + 5) == -(1 << 23) + 5, "wrap24 does not wrap upward")
    check(nbc.wrap24(-(1 << 23) - 1) == (1 << 23) - 1, "wrap24 does not wrap downward")
    check(nbc.requant(-3, 1 << 15) == -2 and nbc.requant(1, 1 << 15) == 0, "requant ties")
    check(nbc.normalize(-32768, 32767, 32767) == -128, "normalize takes the difference at 17 bits")


# Generated files

def check_generated(scratch):
    result = run(os.path.join(TESTS, "gen_cases.py"), "--root", scratch)
    if not check(result.returncode == 0, "gen_cases.py failed: " + result.stderr.strip()):
        return
    # The faults folder also holds hand-written cases of other checks, so
    # only the cases folder is searched for stale files.
    for name, committed in (("cases", CASES), ("faults", FAULTS)):
        fresh = os.path.join(scratch, name)
        made = set(os.listdir(fresh))
        kept = set(os.listdir(committed)) if os.path.isdir(committed) else set()
        for missing in sorted(made - kept):
            check(False, "tests/%s/%s is not committed" % (name, missing))
        for stale in sorted(kept - made - HAND_WRITTEN if name == "cases" else ()):
            check(False, "tests/%s/%s is no longer generated" % (name, stale))
        for both in sorted(made & kept):
            check(filecmp.cmp(os.path.join(fresh, both), os.path.join(committed, both),
                              shallow=False),
                  "tests/%s/%s differs from a fresh generation" % (name, both))


# Model command line

def check_expectations(scratch):
    model = os.path.join(CASES, "model.json")
    for name in sorted(os.listdir(CASES)):
        if not (name.startswith("chunk_") and name.endswith(".hex")):
            continue
        case = name[len("chunk_"):-len(".hex")]
        dump = os.path.join(scratch, "dump_" + case)
        start = time.time()
        result = run(os.path.join(MODEL_DIR, "nbc_model.py"), "--model", model,
                     "--chunk", os.path.join(CASES, name), "--dump", dump)
        seconds = time.time() - start
        if not check(result.returncode == 0, "nbc_model.py failed on %s: %s"
                     % (name, result.stderr.strip())):
            continue
        printed = [int(line, 16) for line in result.stdout.split()]
        check(printed[1:] == nbc.read_hex(os.path.join(CASES, "expect_%s.hex" % case)),
              "nbc_model.py output for %s differs from expect_%s.hex" % (name, case))
        check(seconds < 30, "nbc_model.py took %.0f s on %s" % (seconds, name))
        for chunk in sorted(os.listdir(dump)):
            if chunk.startswith("chunk"):
                with open(os.path.join(dump, chunk, "header.txt")) as f:
                    T = int(f.read().split()[3])
                with open(os.path.join(dump, chunk, "Y2.txt")) as f:
                    check(len(f.readlines()) == T, "dump of %s %s has no line per timestep"
                          % (name, chunk))


# Image layout

def read_image(path):
    words, rows, order = {}, {}, []
    for value in nbc.read_hex(path):
        paddr, data = value >> 32, value & 0xFFFFFFFF
        bank, row, n = paddr >> 13, (paddr >> 5) & 0xFF, (paddr >> 2) & 7
        order.append((bank, row, n))
        if bank < 4:
            words.setdefault(bank * 256 + row, [0] * 32)[4 * n:4 * n + 4] = \
                [(data >> (8 * i)) & 0xFF for i in range(4)]
        else:
            rows.setdefault(row, [0] * 16)[2 * n:2 * n + 2] = [data & 0xFFFF, data >> 16]
    return words, rows, order


def check_image():
    model = nbc.load_model(os.path.join(CASES, "model.json"))
    words, rows, order = read_image(os.path.join(CASES, "image.hex"))
    expected_order = [(w // 256, w % 256, n) for w in range(1022) for n in range(8)]
    expected_order += [(4, r, n) for r in range(135) for n in range(8)]
    check(order == expected_order, "image.hex does not write words 0 to 1021 and rows 0 to 134 "
                                   "in order, word 7 of each row last")

    def weight(word, lane):
        return nbc.signed(words.get(word, [0] * 32)[lane], 8)

    def field(row, f, bits_signed):
        value = rows.get(row, [0] * 16)[f]
        return nbc.signed(value, 16) if bits_signed else value

    def channel_set(first_row, count, bits_signed):
        return [field(first_row + c // 16, c % 16, bits_signed) for c in range(count)]

    seen = {"Wfe": [[weight(20 * (o // 32) + k, o % 32) for k in range(20)] for o in range(64)],
            "bfe": channel_set(0, 64, True), "sfe": channel_set(4, 64, False),
            "WF": [[weight(1012 + 2 * k + c // 32, c % 32) for c in range(64)] for k in range(5)],
            "bF": channel_set(134, 5, True)}
    for name in ("Wfe", "bfe", "sfe", "WF", "bF"):
        check(seen[name] == model[name], "image.hex holds another %s" % name)

    for b, block in enumerate(model["blocks"]):
        B, P = 40 + 324 * b, 8 + 42 * b
        seen = {
            "WAd": [[weight(B + 9 * (c // 32) + k, c % 32) for k in range(9)] for c in range(64)],
            "WAp": [[weight(B + 18 + 64 * (o // 32) + c, o % 32) for c in range(64)]
                    for o in range(64)],
            "WBd": [[weight(B + 146 + 9 * (c // 32) + k, c % 32) for k in range(9)]
                    for c in range(64)],
            "WBp": [[weight(B + 164 + 64 * (o // 32) + c, o % 32) for c in range(64)]
                    for o in range(64)],
            "WS1": [[weight(B + 292 + 2 * j + c // 32, c % 32) for c in range(64)]
                    for j in range(8)],
            "WS2": [[weight(B + 308 + 8 * (o // 32) + j, o % 32) for j in range(8)]
                    for o in range(64)],
        }
        for key, row in (("Ad", 0), ("Ap", 8), ("Bd", 16), ("Bp", 24), ("S2", 34)):
            seen["b" + key] = channel_set(P + row, 64, True)
            seen["s" + key] = channel_set(P + row + 4, 64, False)
        seen["bS1"] = channel_set(P + 32, 8, True)
        seen["sS1"] = channel_set(P + 33, 8, False)
        for name, tensor in seen.items():
            check(tensor == block[name], "image.hex holds another %s of block %d" % (name, b))


# Bad model

def check_bad_model(scratch):
    image = os.path.join(scratch, "bad_image.hex")
    result = run(os.path.join(MODEL_DIR, "pack_image.py"),
                 "--model", os.path.join(FAULTS, "bad_model.json"), "--out", image)
    check(result.returncode != 0, "pack_image.py accepted the bad model")
    check(not os.path.exists(image), "pack_image.py wrote an image of the bad model")
    for message in FAULT_MESSAGES:
        check(message in result.stderr, "pack_image.py did not report '%s' on the bad model"
              % message)


def main():
    with tempfile.TemporaryDirectory() as scratch:
        check_arithmetic()
        check_generated(scratch)
        check_expectations(scratch)
        check_image()
        check_bad_model(scratch)
    for message in failures:
        print("check_model.py: FAIL: " + message)
    print("check_model.py: " + ("%d failures" % len(failures) if failures else "all checks pass"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
