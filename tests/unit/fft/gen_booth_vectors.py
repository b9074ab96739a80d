#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_booth_vectors.py   Operand and product vectors for jma_booth_mult
# ----------------------------------------------------------------------

import argparse
import itertools
import pathlib
import random

# name, terms, a_bits, b_bits, negate mask, product bits (0 = full width)
CONFIGS = [
    ("t1_a1_b2", 1, 1, 2, 0b0, 0),
    ("t1_a2_b1", 1, 2, 1, 0b0, 0),
    ("t1_a4_b4", 1, 4, 4, 0b0, 0),
    ("t1_a5_b3_n1", 1, 5, 3, 0b1, 0),
    ("t2_a3_b4_n2", 2, 3, 4, 0b10, 0),
    ("t3_a2_b3_n5", 3, 2, 3, 0b101, 0),
    ("t4_a2_b1_n6", 4, 2, 1, 0b0110, 0),
    ("t2_a2_b4_n3", 2, 2, 4, 0b11, 0),
    ("t1_a12_b12", 1, 12, 12, 0b0, 0),
    ("t2_a12_b12_n0", 2, 12, 12, 0b00, 0),
    ("t2_a12_b12_n2", 2, 12, 12, 0b10, 0),
    ("t2_a14_b12_n2_p25", 2, 14, 12, 0b10, 25),
    ("t3_a9_b7_n3", 3, 9, 7, 0b011, 0),
    ("t4_a16_b16_n6", 4, 16, 16, 0b0110, 0),
    ("t4_a16_b16_nf", 4, 16, 16, 0b1111, 0),
    ("t2_a30_b18_n1", 2, 30, 18, 0b01, 0),
    ("t1_a32_b32", 1, 32, 32, 0b0, 0),
]

EXHAUSTIVE_BITS = 15
RANDOM_COUNT = 1000


def full_width(terms, a_bits, b_bits):
    return a_bits + b_bits + {1: 0, 2: 1, 3: 2, 4: 2}[terms]


def signed_range(bits):
    return range(-(1 << (bits - 1)), 1 << (bits - 1))


def extremes(bits):
    """Operands that hit every Booth digit pattern and the range ends."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    values = {0, 1, -1, 2, -2, 3, -3, low, low + 1, high, high - 1}
    for pattern in (0x5, 0xA, 0x6, 0x9, 0x3, 0xC, 0x1, 0xE, 0x7, 0x8):
        word = 0
        for nibble in range((bits + 3) // 4):
            word |= pattern << (4 * nibble)
        word &= (1 << bits) - 1
        if word >> (bits - 1):
            word -= 1 << bits
        values.add(word)
    for shift in range(bits):
        values.add(1 << shift if shift < bits - 1 else low)
        values.add(-(1 << shift))
    return sorted(v for v in values if low <= v <= high)


def expected(terms, negate, a_values, b_values, p_bits):
    total = 0
    for term in range(terms):
        product = a_values[term] * b_values[term]
        total += -product if (negate >> term) & 1 else product
    return total & ((1 << p_bits) - 1)


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (index * bits)
    return word


def operand_sets(terms, a_bits, b_bits, generator):
    width = terms * (a_bits + b_bits)
    if width <= EXHAUSTIVE_BITS:
        columns = [signed_range(a_bits)] * terms + [signed_range(b_bits)] * terms
        for combo in itertools.product(*columns):
            yield list(combo[:terms]), list(combo[terms:])
        return

    a_edge = extremes(a_bits)
    b_edge = extremes(b_bits)

    # Every extreme pair on every term at once
    for a_value in a_edge:
        for b_value in b_edge:
            yield [a_value] * terms, [b_value] * terms

    # Extremes mixed across terms
    for _ in range(RANDOM_COUNT):
        yield ([generator.choice(a_edge) for _ in range(terms)],
               [generator.choice(b_edge) for _ in range(terms)])

    # Uniform random operands
    for _ in range(RANDOM_COUNT):
        yield ([generator.randrange(-(1 << (a_bits - 1)), 1 << (a_bits - 1)) for _ in range(terms)],
               [generator.randrange(-(1 << (b_bits - 1)), 1 << (b_bits - 1)) for _ in range(terms)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    manifest = []
    for name, terms, a_bits, b_bits, negate, p_bits in CONFIGS:
        generator = random.Random(f"{args.seed}:{name}")
        p_bits = p_bits or full_width(terms, a_bits, b_bits)
        lines = []
        for a_values, b_values in operand_sets(terms, a_bits, b_bits, generator):
            word = pack(a_values, a_bits)
            word |= pack(b_values, b_bits) << (terms * a_bits)
            word |= expected(terms, negate, a_values, b_values, p_bits) << (terms * (a_bits + b_bits))
            lines.append(f"{word:x}")
        (out / f"booth_{name}.hex").write_text("\n".join(lines) + "\n")
        manifest.append(f"{name} {terms} {a_bits} {b_bits} {negate} {p_bits} {len(lines)}")
    (out / "booth_configs.txt").write_text("\n".join(manifest) + "\n")


if __name__ == "__main__":
    main()
