#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_fit_vectors.py   Model vectors for the fit unit and its CORDIC
# ----------------------------------------------------------------------

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import jma_arith  # noqa: E402

# ======================================================================
# CORDIC vectoring
# ======================================================================

def field(value, bits):
    return value & ((1 << bits) - 1)


def cordic_line(x, y, in_bits):
    """{magnitude, angle, y, x}, packed at their own widths."""
    angle, magnitude = jma_arith.cordic_vector(x, y, in_bits)
    word = field(x, in_bits) | field(y, in_bits) << in_bits
    word |= angle << (2 * in_bits) | magnitude << (2 * in_bits + 20)
    digits = (3 * in_bits + 22 + 3) // 4
    return f"{word:0{digits}x}"


def cordic_corners(in_bits, rng, count):
    top = 1 << (in_bits - 1)
    edges = [-top, -top + 1, -top + 2, -top // 2, -top // 2 - 1, -3, -2, -1, 0, 1, 2, 3,
             top // 2 - 1, top // 2, top - 2, top - 1]
    pairs = [(x, y) for x in edges for y in edges]

    # Diagonals, axes and near-axis points, where the branch decisions tie
    for _ in range(count // 8):
        v = rng.randrange(-top + 1, top)
        pairs += [(v, v), (v, -v), (-v, v), (v, 0), (0, v), (v, 1), (v, -1), (1, v)]

    # Small magnitudes, where shifts reach zero early
    for _ in range(count // 8):
        pairs.append((rng.randrange(-64, 65), rng.randrange(-64, 65)))

    for _ in range(count):
        pairs.append((rng.randrange(-top, top), rng.randrange(-top, top)))
    return pairs


def cordic_exhaustive(in_bits):
    top = 1 << (in_bits - 1)
    return [(x, y) for x in range(-top, top) for y in range(-top, top)]


def write_cordic(name, in_bits, pairs):
    path = CASES / f"fit_{name}.hex"
    path.write_text("".join(cordic_line(x, y, in_bits) + "\n" for x, y in pairs))
    return path, len(pairs)


def main():
    rng = random.Random(20260)
    configs = []
    path, count = write_cordic("cordic18", 18, cordic_corners(18, rng, 16000))
    configs.append(f"cordic18 18 {count}")
    path, count = write_cordic("cordic8", 8, cordic_exhaustive(8))
    configs.append(f"cordic8 8 {count}")
    (CASES / "fit_cordic_configs.txt").write_text("\n".join(configs) + "\n")
    print("\n".join(configs))


if __name__ == "__main__":
    main()
