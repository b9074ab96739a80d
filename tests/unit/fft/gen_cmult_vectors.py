#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cmult_vectors.py   Operand and product vectors for jma_cmult
# ----------------------------------------------------------------------

import argparse
import itertools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import jma_fft  # noqa: E402
from gen_booth_vectors import extremes  # noqa: E402

# name, a_bits, b_bits, product bits
CONFIGS = [
    ("a4_b3", 4, 3, 8),
    ("a12_b12", 12, 12, 25),
    ("a14_b12", 14, 12, 27),
    ("a14_b12_p25", 14, 12, 25),
    ("a16_b16", 16, 16, 33),
]

EXHAUSTIVE_BITS = 14
RANDOM_COUNT = 1000


def signed_range(bits):
    return range(-(1 << (bits - 1)), 1 << (bits - 1))


def operands(a_bits, b_bits, generator):
    if 2 * (a_bits + b_bits) <= EXHAUSTIVE_BITS:
        yield from itertools.product(signed_range(a_bits), signed_range(a_bits),
                                     signed_range(b_bits), signed_range(b_bits))
        return

    a_edge = extremes(a_bits)
    b_edge = extremes(b_bits)
    coefficients = [jma_fft.twiddle(exponent) for exponent in range(jma_fft.N)] if b_bits == 12 else []

    # Corners, both parts at an extreme
    for a_value in (a_edge[0], a_edge[-1], 0, -1):
        for b_value in (b_edge[0], b_edge[-1], 0, -1):
            for a_im in (a_value, a_edge[0], a_edge[-1]):
                for b_im in (b_value, b_edge[0], b_edge[-1]):
                    yield a_value, a_im, b_value, b_im

    # Twiddle coefficients against extreme data
    for re, im in coefficients:
        for a_re in (a_edge[0], a_edge[-1]):
            for a_im in (a_edge[0], a_edge[-1]):
                yield a_re, a_im, re, im

    for _ in range(RANDOM_COUNT):
        yield (generator.choice(a_edge), generator.choice(a_edge),
               generator.choice(b_edge), generator.choice(b_edge))

    for _ in range(RANDOM_COUNT):
        yield (generator.randrange(-(1 << (a_bits - 1)), 1 << (a_bits - 1)),
               generator.randrange(-(1 << (a_bits - 1)), 1 << (a_bits - 1)),
               generator.randrange(-(1 << (b_bits - 1)), 1 << (b_bits - 1)),
               generator.randrange(-(1 << (b_bits - 1)), 1 << (b_bits - 1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    manifest = []
    for name, a_bits, b_bits, p_bits in CONFIGS:
        generator = random.Random(f"{args.seed}:{name}")
        a_mask = (1 << a_bits) - 1
        b_mask = (1 << b_bits) - 1
        p_mask = (1 << p_bits) - 1
        lines = []
        for a_re, a_im, b_re, b_im in operands(a_bits, b_bits, generator):
            p_re = (a_re * b_re - a_im * b_im) & p_mask
            p_im = (a_re * b_im + a_im * b_re) & p_mask
            word = (a_re & a_mask) | (a_im & a_mask) << a_bits
            word |= ((b_re & b_mask) | (b_im & b_mask) << b_bits) << (2 * a_bits)
            word |= (p_re | p_im << p_bits) << (2 * (a_bits + b_bits))
            lines.append(f"{word:x}")
        (out / f"cmult_{name}.hex").write_text("\n".join(lines) + "\n")
        manifest.append(f"{name} {a_bits} {b_bits} {p_bits} {len(lines)}")
    (out / "cmult_configs.txt").write_text("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
