#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : writes the atomic unit's test vectors
# =============================================================================
import argparse
import random
import sys
from pathlib import Path

import nettle_ref as ref

SEED = 1
ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# -----------------------------------------------------------------------------
# Operand values
# -----------------------------------------------------------------------------
INT32_EDGES = [
    0x00000000, 0x00000001, 0x00000002, 0x7FFFFFFE, 0x7FFFFFFF, 0x80000000,
    0x80000001, 0xFFFFFFFE, 0xFFFFFFFF, 0x55555555, 0xAAAAAAAA, 0x0000FFFF,
]

INT64_EDGES = [
    0x0000000000000000, 0x0000000000000001, 0x00000000FFFFFFFF, 0x0000000100000000,
    0x7FFFFFFFFFFFFFFF, 0x8000000000000000, 0x8000000000000001, 0xFFFFFFFFFFFFFFFE,
    0xFFFFFFFFFFFFFFFF, 0x5555555555555555, 0xAAAAAAAAAAAAAAAA, 0x00000000_80000000,
]

FP32_EDGES = [
    0x00000000, 0x80000000,                          # zeros
    0x00000001, 0x007FFFFF, 0x00400000, 0x80000001,  # denormals
    0x807FFFFF, 0x80400000,
    0x00800000, 0x80800000, 0x00800001, 0x00FFFFFF,  # smallest normals
    0x01000000, 0x80FFFFFF,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000,  # largest normals
    0x7F800000, 0xFF800000,                          # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFFFFFFF,  # NaNs, quiet and signalling
    0x7FBFFFFF,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF,  # around one
    0xBF7FFFFF, 0x3F000000, 0x3FC00000, 0x40400000,
    0x33800000, 0x33000000, 0x33C00000, 0xB3800000,  # half and whole ulps of one
    0x73000000, 0x72FFFFFF, 0x73000001, 0xF3000000,  # half ulp of the largest normal
]

FUNCTIONS = [
    ref.AMO_ADD, ref.AMO_SMIN, ref.AMO_SMAX, ref.AMO_UMIN, ref.AMO_UMAX,
    ref.AMO_AND, ref.AMO_OR, ref.AMO_XOR, ref.AMO_EXCH, ref.AMO_CAS,
]


def fp32(sign, exponent, fraction):
    return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def random_normal(rng, low=1, high=254):
    return fp32(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


# -----------------------------------------------------------------------------
# Integer vectors
# -----------------------------------------------------------------------------
def integer_vectors(rng):
    for wide in (False, True):
        edges = INT64_EDGES if wide else INT32_EDGES
        bits = 64 if wide else 32
        for function in FUNCTIONS:
            opcode = ref.OP_ATOMIC | (ref.OP_WIDE if wide else 0) | function
            pairs = [(old, operand) for old in edges for operand in edges]
            pairs += [(rng.getrandbits(bits), rng.getrandbits(bits)) for _ in range(20)]
            for old, operand in pairs:
                if function == ref.AMO_CAS:
                    compare = old if rng.getrandbits(1) else rng.choice([operand, old ^ 1, rng.getrandbits(bits)])
                else:
                    compare = rng.getrandbits(bits) if rng.getrandbits(2) == 0 else 0
                yield opcode, old, operand, compare


# -----------------------------------------------------------------------------
# FP32 add vectors
# -----------------------------------------------------------------------------
def fp32_pairs(rng):
    # every corner against every corner
    for a in FP32_EDGES:
        for b in FP32_EDGES:
            yield a, b

    # round-to-even ties and near ties
    for _ in range(300):
        a = random_normal(rng, 30, 225)
        exponent = (a >> 23) & 0xFF
        sign = rng.getrandbits(1)
        shift = rng.choice([24, 23, 25])
        fraction = {24: 0, 23: 0x400000, 25: rng.choice([0x7FFFFF, 0x000001, 0])}[shift]
        yield a, fp32(sign, exponent - shift, fraction)

    # carry into the exponent
    for _ in range(200):
        exponent = rng.randint(1, 253)
        a = fp32(0, exponent, 0x7FFFFF - rng.getrandbits(3))
        b = fp32(0, exponent - rng.randint(0, 25) if exponent > 26 else exponent, rng.getrandbits(23))
        sign = rng.getrandbits(1)
        yield a ^ (sign << 31), b ^ (sign << 31)

    # cancellation, near and massive
    for _ in range(300):
        a = random_normal(rng, 2, 253)
        exponent = (a >> 23) & 0xFF
        if rng.getrandbits(1):
            b = (a ^ 0x80000000) + rng.randint(-8, 8)
        else:
            b = fp32(1 - (a >> 31), exponent - 1, 0x7FFFFF - rng.getrandbits(4))
        yield a, b & ref.MASK32

    # overflow to infinity
    for _ in range(150):
        sign = rng.getrandbits(1)
        a = fp32(sign, rng.randint(250, 254), rng.getrandbits(23))
        b = fp32(sign, rng.randint(226, 254), rng.getrandbits(23))
        yield a, b

    # results below the smallest normal, flushed with their sign
    for _ in range(200):
        a = fp32(rng.getrandbits(1), rng.randint(1, 3), rng.getrandbits(23))
        b = fp32(1 - (a >> 31), rng.randint(1, 3), rng.getrandbits(23))
        yield a, b

    # denormal inputs
    for _ in range(200):
        a = fp32(rng.getrandbits(1), 0, rng.getrandbits(23) | 1)
        b = rng.choice([random_normal(rng), random_normal(rng, 1, 2), fp32(rng.getrandbits(1), 0, rng.getrandbits(23))])
        yield (a, b) if rng.getrandbits(1) else (b, a)

    # infinities and NaNs against random values
    for _ in range(100):
        special = rng.choice([0x7F800000, 0xFF800000, 0x7FC00000, fp32(rng.getrandbits(1), 0xFF, rng.getrandbits(23) | 1)])
        other = rng.choice([random_normal(rng), 0, 0x80000000, 0x7F800000, 0xFF800000])
        yield (special, other) if rng.getrandbits(1) else (other, special)

    # exponent differences across the whole alignment range
    for difference in range(0, 40):
        for _ in range(10):
            a = random_normal(rng, 60, 200)
            exponent = (a >> 23) & 0xFF
            yield a, fp32(rng.getrandbits(1), exponent - difference, rng.getrandbits(23))

    # random normals, full and narrow exponent ranges
    for _ in range(400):
        yield random_normal(rng), random_normal(rng)
    for _ in range(400):
        yield random_normal(rng, 120, 134), random_normal(rng, 120, 134)


def fp32_vectors(rng):
    opcode = ref.OP_ATOMIC | ref.AMO_FADD
    for a, b in fp32_pairs(rng):
        compare = rng.getrandbits(32) if rng.getrandbits(3) == 0 else 0
        yield opcode, a, b, compare


# -----------------------------------------------------------------------------
# File
# -----------------------------------------------------------------------------
HEADER = """\
// atomic_vectors.hex : atomic unit test vectors
// Generated by model/gen_vectors.py (seed {seed}) from model/nettle_ref.py. Do not edit.
//
// One vector a line, six hexadecimal fields separated by spaces, for $readmemh
// into a 64-bit array (six words a vector):
//   opcode(2) old(16) operand(16) compare(16) new(16) returned_old(16)
// The opcode is req_opcode (bit 5 set, bit 4 = 64-bit, bits 3:0 the function).
// For 32-bit operations only bits 31:0 of old, operand and compare take part.
// Some vectors carry nonzero bits 63:32 there on purpose, and new has bits 63:32
// zero. returned_old is the old value as rsp_data[63:0] carries it (32-bit:
// zero-extended). compare is nonzero in some non-CAS vectors and must be ignored.
// Vectors: {count}
"""


def vectors():
    rng = random.Random(SEED)
    seen = set()
    for opcode, old, operand, compare in list(integer_vectors(rng)) + list(fp32_vectors(rng)):
        wide = opcode & ref.OP_WIDE
        if not wide and rng.getrandbits(2) == 0:
            old |= rng.getrandbits(32) << 32
            operand |= rng.getrandbits(32) << 32
            compare |= rng.getrandbits(32) << 32
        key = (opcode, old, operand, compare)
        if key in seen:
            continue
        seen.add(key)
        width = ref.MASK64 if wide else ref.MASK32
        new = ref.atomic_new(opcode, old, operand, compare)
        yield opcode, old, operand, compare, new, old & width


def render() -> str:
    lines = [
        f"{opcode:02x} {old:016x} {operand:016x} {compare:016x} {new:016x} {returned:016x}"
        for opcode, old, operand, compare, new, returned in vectors()
    ]
    return HEADER.format(seed=SEED, count=len(lines)) + "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the atomic unit's test vectors.")
    parser.add_argument("--out", type=Path, default=CASES / "atomic_vectors.hex")
    parser.add_argument("--check", action="store_true", help="fail if the file differs from a fresh run")
    arguments = parser.parse_args(argv)

    text = render()
    if arguments.check:
        if not arguments.out.exists() or arguments.out.read_text() != text:
            print(f"{arguments.out} differs from model/gen_vectors.py output", file=sys.stderr)
            return 1
        return 0
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
