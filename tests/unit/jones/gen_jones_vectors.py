#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_jones_vectors.py   Model vectors for the Jones unit testbenches
# ----------------------------------------------------------------------

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import jma_arith  # noqa: E402
import jma_channel  # noqa: E402
import jma_fft  # noqa: E402
import jma_model  # noqa: E402

CASES = ROOT / "tests" / "cases"
BIN_BITS = 14
BIN_LOW = -(1 << (BIN_BITS - 1))
BIN_HIGH = (1 << (BIN_BITS - 1)) - 1

# ======================================================================
# Packing
# ======================================================================


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack(fields):
    """fields: (value, bits) from bit 0 up; returns the word and its width."""
    word = 0
    offset = 0
    for value, bits in fields:
        word |= field(value, bits) << offset
        offset += bits
    return word, offset


def write_words(name, words, width):
    digits = (width + 3) // 4
    text = "".join(f"{word:0{digits}x}\n" for word in words)
    (CASES / name).write_text(text)
    print(f"{name}: {len(words)} words of {width} bits")


# ======================================================================
# Jones passes
# ======================================================================


def matrix_fits(matrix):
    return all(BIN_LOW <= part <= BIN_HIGH for element in matrix for part in element)


def random_element(rng, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return (rng.randint(low, high), rng.randint(low, high))


def extreme_element(rng):
    choices = [BIN_LOW, BIN_HIGH, BIN_LOW + 1, 0, 1, -1, BIN_HIGH - 1]
    return (rng.choice(choices), rng.choice(choices))


def mantissa_element(rng):
    """Parts on and next to the limits where the common exponent steps."""
    def part():
        k = rng.randint(9, BIN_BITS - 1)
        value = rng.choice([1 << k, (1 << k) - 1, (1 << k) + 1, (1 << (k - 1)) + rng.getrandbits(k - 1)])
        value = -value if rng.random() < 0.5 else value
        return max(BIN_LOW, min(BIN_HIGH, value))
    return (part(), part()) if rng.random() < 0.5 else (part(), rng.randint(-3, 3))


def power_element(rng):
    def part():
        k = rng.randint(0, BIN_BITS - 2)
        value = rng.choice([1 << k, (1 << k) - 1, 0, 1 << (BIN_BITS - 1)])
        value = -value if rng.random() < 0.5 else value
        return max(BIN_LOW, min(BIN_HIGH, value))
    return (part(), part())


def singular_matrix(rng):
    """Rank one: J = u v^T with small complex integers."""
    while True:
        bits = rng.randint(1, 7)
        u = [random_element(rng, bits) for _ in range(2)]
        v = [random_element(rng, bits) for _ in range(2)]
        matrix = tuple(jma_arith.complex_multiply(u[r], v[c]) for r in range(2) for c in range(2))
        if matrix_fits(matrix):
            return matrix


def scaled_copy(rng, matrix):
    """Complex multiple of a matrix, so the adjugate product is a multiple of I."""
    while True:
        factor = random_element(rng, rng.randint(1, 3))
        copy = tuple(jma_arith.complex_multiply(factor, element) for element in matrix)
        if matrix_fits(copy):
            return copy


def structured_matrix(rng):
    kind = rng.randrange(4)
    a, b, c, d = (random_element(rng, rng.randint(1, 14)) for _ in range(4))
    if kind == 0:
        return (a, (0, 0), (0, 0), d)
    if kind == 1:
        return ((0, 0), b, c, (0, 0))
    if kind == 2:
        # Unitary-like: d = conj(a), c = -conj(b)
        c = (max(BIN_LOW, min(BIN_HIGH, -b[0])), b[1])
        return (a, b, c, (a[0], max(BIN_LOW, min(BIN_HIGH, -a[1]))))
    return (a, a, a, a)


def pass_from_matrices(matrices):
    """matrices in pass order f = -32..31; returns bins[element][k]."""
    bins = [[None] * 64 for _ in range(4)]
    for index, matrix in enumerate(matrices):
        k = (index - 32) % 64
        for element in range(4):
            bins[element][k] = matrix[element]
    return bins


def random_pass(rng, kind):
    matrices = []
    for index in range(64):
        previous = matrices[-1] if matrices else None
        roll = rng.random()
        if kind == "uniform":
            matrix = tuple(random_element(rng, BIN_BITS) for _ in range(4))
        elif kind == "scaled":
            bits = rng.randint(1, BIN_BITS)
            matrix = tuple(random_element(rng, bits) for _ in range(4))
        elif kind == "extreme":
            matrix = tuple(extreme_element(rng) for _ in range(4))
        elif kind == "power":
            matrix = tuple(power_element(rng) for _ in range(4))
        elif kind == "mantissa":
            matrix = tuple(mantissa_element(rng) for _ in range(4))
        elif kind == "singular":
            matrix = singular_matrix(rng)
        elif kind == "structured":
            matrix = structured_matrix(rng)
        elif kind == "repeat":
            if previous is not None and roll < 0.4:
                matrix = previous
            elif previous is not None and roll < 0.7:
                matrix = scaled_copy(rng, previous)
            else:
                matrix = tuple(random_element(rng, rng.randint(1, BIN_BITS)) for _ in range(4))
        elif kind == "zero":
            matrix = ((0, 0),) * 4
        elif kind == "mixed":
            if roll < 0.15:
                matrix = ((0, 0),) * 4
            elif roll < 0.3:
                matrix = singular_matrix(rng)
            elif roll < 0.45 and previous is not None:
                matrix = previous
            elif roll < 0.6:
                matrix = tuple(extreme_element(rng) for _ in range(4))
            elif roll < 0.75:
                matrix = tuple(power_element(rng) for _ in range(4))
            else:
                matrix = tuple(random_element(rng, rng.randint(1, BIN_BITS)) for _ in range(4))
        else:
            raise ValueError(kind)
        matrices.append(matrix)
    return pass_from_matrices(matrices)


def channel_pass(params, seed, peak):
    taps = jma_channel.taps(jma_channel.default_params(**params), seed=seed, peak=peak)
    return [jma_fft.fft(taps[element]) for element in range(4)]


CHANNELS = [
    ({}, 1, 400),
    ({"pdl_db": 0.0, "dgd": 0.0}, 2, 400),
    ({"pdl_db": 0.5, "dgd": 0.25}, 3, 400),
    ({"pdl_db": 3.0, "dgd": 1.0}, 4, 400),
    ({"pdl_db": 6.0, "dgd": 2.0}, 5, 511),
    ({"pdl_db": 10.0, "dgd": 4.0}, 6, 511),
    ({"pdl_db": 20.0, "dgd": 0.5}, 7, 400),
    ({"pdl_db": 1.0, "dgd": 0.5, "dispersion": 0.001}, 8, 400),
    ({"pdl_db": 1.0, "dgd": 0.5, "dispersion": 0.01}, 9, 400),
    ({"pdl_db": 2.0, "dgd": 1.5, "narrowing": 0.001}, 10, 400),
    ({"pdl_db": 2.0, "dgd": 1.5, "narrowing": 0.003}, 11, 511),
    ({"main_tap": 15.0}, 12, 400),
    ({"main_tap": 10.3, "dgd": 3.0}, 13, 400),
    ({"noise": 0.5}, 14, 400),
    ({"noise": 2.0, "pdl_db": 4.0}, 15, 300),
    ({"pdl_db": 1.0, "dgd": 0.5}, 16, 100),
    ({"pdl_db": 1.0, "dgd": 0.5}, 17, 20),
    ({"pdl_db": 15.0, "dgd": 6.0, "noise": 1.0}, 18, 511),
]

RANDOM_PASSES = [
    ("uniform", 10), ("scaled", 6), ("extreme", 4), ("power", 4), ("mantissa", 4), ("singular", 3),
    ("structured", 3), ("repeat", 4), ("zero", 1), ("mixed", 6),
]


def jones_words(passes):
    words = []
    width = 0
    for bins in passes:
        results = jma_model.jones(bins)
        for index, result in enumerate(results):
            k = (result["f"]) % 64
            inputs = [(k, 6), (int(index == 0), 1), (0, 1)]
            for element in range(4):
                inputs += [(bins[element][k][0], BIN_BITS), (bins[element][k][1], BIN_BITS)]
            outputs = [(result["pdl"], 16), (result["dgd"], 16), (result["det"][0], jma_model.DET_BITS),
                       (result["det"][1], jma_model.DET_BITS), (result["ld"], 16)]
            word, width = pack(inputs + outputs)
            words.append(word)
    return words, width


def jones_passes(rng):
    passes = [channel_pass(params, seed, peak) for params, seed, peak in CHANNELS]
    for kind, count in RANDOM_PASSES:
        for _ in range(count):
            passes.append(random_pass(rng, kind))
    rng.shuffle(passes)
    return passes


# ======================================================================
# Building blocks
# ======================================================================


def log2_words(rng, in_bits):
    """Every (leading one, index) pair of the width, low bits random."""
    values = {0}
    for top in range(in_bits):
        for index in range(128):
            if top >= 7:
                value = (1 << top) | (index << (top - 7))
                if top > 7:
                    value |= rng.getrandbits(top - 7)
            else:
                if index & ((1 << (7 - top)) - 1):
                    continue
                value = (1 << top) | (index >> (7 - top))
            values.add(value)
    words = []
    width = 0
    for value in sorted(values):
        word, width = pack([(value, in_bits), (jma_arith.log2_fixed(value), 16)])
        words.append(word)
    return words, width


def rotate_words(rng, in_bits, out_bits, x_limit):
    """x within +-x_limit, so that x and y stay within out_bits."""
    limit = 1 << 18
    cases = []
    for x in (-x_limit, x_limit, 0, 1, -1, 1 - x_limit):
        for angle in (-limit, limit, 0, 1, -1, limit - 1, -limit + 1, 1 << 17, -(1 << 17)):
            cases.append((x, angle))
    for _ in range(4000):
        cases.append((rng.randint(-x_limit, x_limit), rng.randint(-limit, limit)))
    for _ in range(500):
        cases.append((rng.randint(-64, 64), rng.randint(-limit, limit)))
    words = []
    width = 0
    for x, angle in cases:
        x_out, y_out = jma_arith.cordic_rotate(x, angle, in_bits)
        jma_arith.check(x_out, out_bits, "rotate x")
        jma_arith.check(y_out, out_bits, "rotate y")
        word, width = pack([(x, in_bits), (angle, 20), (x_out, out_bits), (y_out, out_bits)])
        words.append(word)
    return words, width


def main():
    rng = random.Random(2024)
    CASES.mkdir(parents=True, exist_ok=True)
    for in_bits in (15, 28):
        words, width = log2_words(rng, in_bits)
        write_words(f"jones_log2_{in_bits}.hex", words, width)
    # The DGD rotates a root of at most 7753 within 15 bits
    words, width = rotate_words(rng, 14, 15, 7753)
    write_words("jones_rotate_14.hex", words, width)
    words, width = rotate_words(rng, 18, 20, (1 << 17) - 1)
    write_words("jones_rotate_18.hex", words, width)
    words, width = jones_words(jones_passes(rng))
    write_words("jones_bins.hex", words, width)


if __name__ == "__main__":
    main()
