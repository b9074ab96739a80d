#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_fit_vectors.py   Model vectors for the fit unit and its CORDIC
# ----------------------------------------------------------------------

import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import jma_arith  # noqa: E402
import jma_channel  # noqa: E402
import jma_model  # noqa: E402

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


# ======================================================================
# Determinant phase
# ======================================================================

# Phase line, from bit 0: det_re 22, det_im 22, phase 16
DET_BITS = 22


def phase_line(det):
    word = field(det[0], DET_BITS) | field(det[1], DET_BITS) << DET_BITS
    word |= jma_model.det_phase(det) << (2 * DET_BITS)
    return f"{word:015x}"


def phase_cases(rng, count):
    top = 1 << (DET_BITS - 1)
    edges = [-top, -top + 1, top - 1, 0, 1, -1, 2, -2, 3]

    # Both sides of every normalization step, where the shift changes
    for k in range(15, DET_BITS - 1):
        edges += [1 << k, (1 << k) - 1, -(1 << k), -(1 << k) - 1, -(1 << k) + 1]
    dets = [(x, y) for x in edges for y in edges]

    # Diagonals and axes at every scale, where the branch decisions tie
    for _ in range(count // 8):
        v = rng.randrange(-top + 1, top) >> rng.randrange(0, DET_BITS)
        dets += [(v, v), (v, -v), (-v, v), (v, 0), (0, v), (v, 1), (v, -1), (1, v)]

    # Small magnitudes, where shifts reach zero early
    for _ in range(count // 8):
        dets.append((rng.randrange(-64, 65), rng.randrange(-64, 65)))

    for _ in range(count):
        dets.append(random_det(rng))
    return dets


def write_phase(name, dets):
    (CASES / f"fit_{name}.hex").write_text("".join(phase_line(det) + "\n" for det in dets))
    return len(dets)


# ======================================================================
# Fit passes
# ======================================================================

# Bin line, from bit 0: det_re 22, det_im 22, ld 16, phase 16, unwrap 24,
# bin 6. Pass line: step 16, c1 32, c2 32, n2 32, ld_mean 16.
def bin_line(entry):
    word = field(entry["det"][0], DET_BITS) | field(entry["det"][1], DET_BITS) << 22
    word |= entry["ld"] << 44 | entry["phase"] << 60 | field(entry["unwrap"], 24) << 76
    word |= field(entry["f"], 6) << 100
    return f"{word:032x}"


def pass_line(step, result):
    word = step | field(result["c1"], 32) << 16 | field(result["c2"], 32) << 48
    word |= field(result["n2"], 32) << 80 | result["ld_mean"] << 112
    return f"{word:032x}"


def bundle(dets, rng, ld=None):
    """Per-bin Jones early bundle in pass order f = -32..31 around the given determinants."""
    per_bin = []
    for index, f in enumerate(range(-32, 32)):
        per_bin.append({
            "f": f,
            "det": dets[index],
            "ld": rng.randrange(1 << 16) if ld is None else ld[index],
        })
    return per_bin


def channel_pass(params, seed, step):
    taps = jma_channel.taps(jma_channel.default_params(**params), seed=seed)
    result = jma_model.analyze(taps, step)
    return result["per_bin"], result["fit"], step


def bundle_pass(per_bin, step):
    fit_result = jma_model.fit(per_bin, step)
    return per_bin, fit_result, step


def random_det(rng):
    bits = rng.randrange(0, DET_BITS)
    top = 1 << bits
    return (rng.randrange(-top, top), rng.randrange(-top, top))


def polar_det(radius, phase):
    angle = 2.0 * math.pi * phase / 65536.0
    return (round(radius * math.cos(angle)), round(radius * math.sin(angle)))


def channel_cases(rng):
    nominal = {16.0: 0x8000, 15.0: (-2048 * 15) % 65536}
    cases = []
    for main_tap in (16.0, 15.0):
        for dispersion in (0.0, 0.001, -0.002, 0.004):
            for narrowing in (0.0, 0.0005):
                params = {"main_tap": main_tap, "dispersion": dispersion, "narrowing": narrowing,
                          "pdl_db": rng.choice((0.0, 1.0, 3.0)), "dgd": rng.choice((0.0, 0.5, 1.5))}
                cases.append(channel_pass(params, rng.randrange(1000), nominal[main_tap]))
    for main_tap in (14.3, 16.5, 17.0, 12.0):
        params = {"main_tap": main_tap, "dispersion": rng.uniform(-0.003, 0.003),
                  "narrowing": rng.uniform(0.0, 0.001), "noise": rng.choice((0.0, 1.0))}
        cases.append(channel_pass(params, rng.randrange(1000), 0x8000))

    # Nominal step of the other main tap, so the raw differences wrap
    for main_tap, step in ((16.0, nominal[15.0]), (15.0, 0x8000)):
        params = {"main_tap": main_tap, "dispersion": 0.001}
        cases.append(channel_pass(params, rng.randrange(1000), step))
    return cases


def random_cases(rng, count):
    steps = (0x0000, 0x0001, 0x7FFF, 0x8000, 0x8001, 0xFFFF)
    cases = []
    for index in range(count):
        dets = [random_det(rng) for _ in range(64)]
        step = steps[index % len(steps)] if index < 2 * len(steps) else rng.randrange(1 << 16)
        cases.append(bundle_pass(bundle(dets, rng), step))
    return cases


def corner_cases(rng):
    top = 1 << (DET_BITS - 1)
    edges = [-top, -top + 1, top - 1, -(1 << 17), (1 << 17) - 1, 1 << 17, -(1 << 17) - 1,
             -(1 << 16), 1 << 16, -1, 1, 0, 2, -2, 3]
    cases = []

    # Every pair of edge values, in passes of 64
    pairs = [(x, y) for x in edges for y in edges]
    while pairs:
        chunk = pairs[:64]
        pairs = pairs[64:]
        chunk += [random_det(rng) for _ in range(64 - len(chunk))]
        cases.append(bundle_pass(bundle(chunk, rng), rng.randrange(1 << 16)))

    # Zero determinant, whole pass and scattered bins
    cases.append(bundle_pass(bundle([(0, 0)] * 64, rng, ld=[0] * 64), 0x8000))
    dets = [(0, 0) if rng.random() < 0.3 else random_det(rng) for _ in range(64)]
    cases.append(bundle_pass(bundle(dets, rng), 0x8000))

    # Largest unwrap excursions: increments of -32768 and +32767 in every bin
    dets = [(top - 1, 0) if index % 2 == 0 else (-top, 0) for index in range(64)]
    cases.append(bundle_pass(bundle(dets, rng, ld=[0xFFFF] * 64), 0))
    dets = [polar_det(top - 2, (32767 * index) % 65536) for index in range(64)]
    cases.append(bundle_pass(bundle(dets, rng, ld=[0xFFFF] * 64), 0))
    dets = [polar_det(1 << 20, (32760 * index * index) % 65536) for index in range(64)]
    cases.append(bundle_pass(bundle(dets, rng, ld=[0] * 64), 0x7FFF))
    return cases


def write_passes(name, cases):
    lines = [f"{len(cases):032x}"]
    for per_bin, fit_result, step in cases:
        lines.append(pass_line(step, fit_result))
        lines += [bin_line(entry) for entry in per_bin]
    (CASES / f"fit_{name}.hex").write_text("\n".join(lines) + "\n")
    return len(cases)


def main():
    rng = random.Random(20260)
    configs = []
    path, count = write_cordic("cordic18", 18, cordic_corners(18, rng, 16000))
    configs.append(f"cordic18 18 {count}")
    path, count = write_cordic("cordic8", 8, cordic_exhaustive(8))
    configs.append(f"cordic8 8 {count}")
    (CASES / "fit_cordic_configs.txt").write_text("\n".join(configs) + "\n")
    print("\n".join(configs))

    phases = f"phase {write_phase('phase', phase_cases(rng, 30000))}"
    (CASES / "fit_phase_configs.txt").write_text(phases + "\n")
    print(phases)

    passes = []
    passes.append(f"channel {write_passes('channel', channel_cases(rng))}")
    passes.append(f"random {write_passes('random', random_cases(rng, 24))}")
    passes.append(f"corner {write_passes('corner', corner_cases(rng))}")
    (CASES / "fit_pass_configs.txt").write_text("\n".join(passes) + "\n")
    print("\n".join(passes))


if __name__ == "__main__":
    main()
