# ----------------------------------------------------------------------
# compare_float.py   Model against floating point on channel taps
# ----------------------------------------------------------------------
"""Prints the errors of the bit-exact model against floating point on equalizer taps.
Run from the repository root: python3 model/compare_float.py"""

import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jma_channel
import jma_model

UNITS = 65536.0 / (2.0 * math.pi)
FIT = np.arange(-31, 32)

CASES = [
    ("base",             {}),
    ("main 15",          {"main_tap": 15.0}),
    ("pdl 0.5",          {"pdl_db": 0.5}),
    ("pdl 3",            {"pdl_db": 3.0}),
    ("pdl 6",            {"pdl_db": 6.0}),
    ("dgd 0.25",         {"dgd": 0.25}),
    ("dgd 1",            {"dgd": 1.0}),
    ("dgd 2",            {"dgd": 2.0}),
    ("disp 0.001",       {"dispersion": 0.001}),
    ("disp -0.002",      {"dispersion": -0.002}),
    ("disp 0.004",       {"dispersion": 0.004}),
    ("main 15 disp",     {"main_tap": 15.0, "dispersion": 0.002}),
    ("narrow 0.0002",    {"narrowing": 0.0002}),
    ("narrow 0.0005",    {"narrowing": 0.0005}),
    ("main 15 narrow",   {"main_tap": 15.0, "narrowing": 0.0005}),
    ("all",              {"pdl_db": 3.0, "dgd": 1.0, "dispersion": 0.002, "narrowing": 0.0003}),
    ("noise 0.5",        {"noise": 0.5}),
    ("noise 2",          {"noise": 2.0}),
    ("noise 2 disp",     {"noise": 2.0, "dispersion": 0.002, "narrowing": 0.0003}),
]


def wrap_angle(value):
    return math.remainder(value, 2.0 * math.pi)


def float_reference(taps, step):
    padded = [np.array([complex(*t) for t in tap_set] + [0j] * 32) for tap_set in taps]
    return float_analysis([np.fft.fft(x) for x in padded], step)


def float_analysis(spectra, step):
    jones = {f: np.array([[spectra[0][f % 64], spectra[1][f % 64]],
                          [spectra[2][f % 64], spectra[3][f % 64]]]) for f in range(-32, 32)}

    # Singular values
    pdl = {}
    for f in FIT:
        singular = np.linalg.svd(jones[f], compute_uv=False)
        pdl[f] = 20.0 * math.log10(singular[0] / singular[1])

    # Eigenvalues of J(f) adj J(f - 1)
    dgd = {}
    for f in range(-30, 32):
        a, b, c, d = jones[f - 1].flatten()
        adjugate = np.array([[d, -b], [-c, a]])
        first, second = np.linalg.eigvals(jones[f] @ adjugate)
        dgd[f] = abs(cmath.phase(first * second.conjugate())) * UNITS

    # Detrended unwrap and least squares
    determinant = {f: np.linalg.det(jones[f]) for f in FIT}
    step_rad = 2.0 * math.pi * step / 65536.0
    unwrapped = [cmath.phase(determinant[-31])]
    for f in FIT[1:]:
        turn = cmath.phase(determinant[f]) - cmath.phase(determinant[f - 1]) - step_rad
        unwrapped.append(unwrapped[-1] + wrap_angle(turn))
    basis = np.stack([np.ones(63), FIT, FIT * FIT], axis=1)
    phase_fit = np.linalg.lstsq(basis, np.array(unwrapped), rcond=None)[0]
    level = np.array([1024.0 * math.log2(abs(determinant[f])) for f in FIT])
    level_fit = np.linalg.lstsq(basis, level, rcond=None)[0]
    return {"pdl": pdl, "dgd": dgd, "c2": phase_fit[2] * UNITS, "n2": level_fit[2]}


def channel_reference(params):
    return {"pdl": params["pdl_db"], "dgd": 1024.0 * params["dgd"],
            "c2": params["dispersion"] * UNITS, "n2": -2048.0 * params["narrowing"] / math.log(2.0)}


def main():
    step = jma_model.RESET_STEP
    columns = ("PDL bin", "PDL mean", "DGD pair", "DGD mean", "c2", "n2")
    header = (f"{'':16s} | {'model - float, same taps':^59s} | {'float - channel':^39s}\n"
              f"{'case':16s} | " + " ".join(f"{c:>9s}" for c in columns) + " | "
              + " ".join(f"{c:>9s}" for c in columns[1:2] + columns[3:]))
    rule = "-" * len(header.splitlines()[1])
    print(header)
    print(rule)
    worst = np.zeros(10)
    own_pdl = own_dgd = largest_bin = 0
    for seed, (name, changes) in enumerate(CASES, start=1):
        params = jma_channel.default_params(**changes)
        taps = jma_channel.taps(params, seed=seed)
        result = jma_model.analyze(taps, step)
        per_bin = {e["f"]: e for e in result["per_bin"]}
        fields = result["fields"]
        reference = float_reference(taps, step)
        channel = channel_reference(params)
        pdl_mean = float(np.mean([reference["pdl"][f] for f in FIT]))
        dgd_mean = float(np.mean([reference["dgd"][f] for f in range(-30, 32)]))

        # Model against float on the same taps
        row = [max(abs(per_bin[f]["pdl"] / 256.0 - reference["pdl"][f]) for f in FIT),
               fields["pdl_mean"] / 256.0 - pdl_mean,
               max(abs(per_bin[f]["dgd"] - reference["dgd"][f]) for f in range(-30, 32)),
               fields["dgd_mean"] - dgd_mean,
               result["fit"]["c2"] / 65536.0 - reference["c2"],
               result["fit"]["n2"] / 65536.0 - reference["n2"]]

        # Float against the channel parameters
        row += [pdl_mean - channel["pdl"],
                dgd_mean - channel["dgd"],
                reference["c2"] - channel["c2"],
                reference["n2"] - channel["n2"]]

        # Float on the model's own bins, which isolates the Jones arithmetic
        own = float_analysis([np.array([complex(*v) for v in element]) for element in result["bins"]], step)
        own_pdl = max(own_pdl, max(abs(per_bin[f]["pdl"] / 256.0 - own["pdl"][f]) for f in FIT))
        own_dgd = max(own_dgd, max(abs(per_bin[f]["dgd"] - own["dgd"][f]) for f in range(-30, 32)))
        largest_bin = max(largest_bin, max(max(abs(v[0]), abs(v[1])) for element in result["bins"] for v in element))

        row = np.array(row)
        worst = np.maximum(worst, np.abs(row))
        print(format_row(name, row))

    print(rule)
    print(format_row("largest", worst))
    print(f"Against float on the model's own bins: PDL bin {own_pdl:.3f} dB, DGD pair {own_dgd:.1f} units;"
          f" largest bin component {largest_bin} of 8191.")
    print("PDL in dB, DGD in units of 2pi/65536 per bin, c2 in units per bin^2, n2 in Q.10 log2 units per bin^2.")
    print("PDL bin and DGD pair are the largest errors over 63 bins and 62 pairs, the rest signed errors.")


def format_row(name, row):
    spec = ["9.3f", "9.3f", "9.1f", "9.1f", "9.3f", "9.3f", "9.3f", "9.1f", "9.3f", "9.3f"]
    cells = [format(value, s) for value, s in zip(row, spec)]
    return f"{name:16s} | " + " ".join(cells[:6]) + " | " + " ".join(cells[6:])


if __name__ == "__main__":
    main()
