# ----------------------------------------------------------------------
# compare_float.py   Model against floating point on channel taps
# ----------------------------------------------------------------------
"""Prints the errors of the bit-exact model against floating point on equalizer taps, over
many draws of each case, with the PDL and DGD axes together and apart.
Run from the repository root: python3 model/compare_float.py [--draws N] [--jobs J]"""

import argparse
import cmath
import math
import multiprocessing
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


COLUMNS = ("PDL bin", "PDL mean", "DGD pair", "DGD mean", "DGD avg", "c2", "n2",
           "PDL mean", "DGD mean", "c2", "n2")
SPEC = ["9.3f", "9.3f", "9.1f", "9.1f", "9.1f", "9.3f", "9.3f", "9.3f", "9.1f", "9.3f", "9.3f"]
SIGNED = (1, 3, 5, 6, 7, 8, 9, 10)  # columns that keep the sign of their largest error
AVERAGE = 4                        # mean over the draws of the DGD mean error


def seed_of(case, draw, first_seed):
    """Seed of draw `draw` (from 0) of case `case` (from 1). Draw 0 of every case is seed
    first_seed + case - 1, so the first draws of first seed 1 are seeds 1 to 19."""
    return first_seed + case - 1 + 1000 * draw


def one_draw(job):
    """Errors of one draw of one case: the row and the figures on the model's own bins."""
    changes, seed, apart = job
    params = jma_channel.default_params(**changes)
    params["axes_apart"] = apart
    step = jma_model.RESET_STEP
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
    own_pdl = max(abs(per_bin[f]["pdl"] / 256.0 - own["pdl"][f]) for f in FIT)
    own_dgd = max(abs(per_bin[f]["dgd"] - own["dgd"][f]) for f in range(-30, 32))
    largest_bin = max(max(abs(v[0]), abs(v[1])) for element in result["bins"] for v in element)
    return row, own_pdl, own_dgd, largest_bin


def combine(rows):
    """Largest error of each column over the draws, signed where the column is signed, and the
    mean of the DGD mean error."""
    rows = np.array(rows)
    out = np.zeros(rows.shape[1])
    for c in range(rows.shape[1]):
        if c == AVERAGE:
            out[c] = float(np.mean(rows[:, c]))
        else:
            pick = int(np.argmax(np.abs(rows[:, c])))
            out[c] = rows[pick, c] if c in SIGNED else abs(rows[pick, c])
    return out


def print_table(title, draws, first_seed, apart, pool):
    header = (f"{'':16s} | {'model - float, same taps':^69s} | {'float - channel':^39s}\n"
              f"{'case':16s} | " + " ".join(f"{c:>9s}" for c in COLUMNS))
    rule = "-" * len(header.splitlines()[1])
    print(title)
    print(header)
    print(rule)
    worst = np.zeros(len(COLUMNS))
    own_pdl = own_dgd = largest_bin = 0
    upward = downward = total = 0
    pdl_sum = dgd_sum = 0.0
    for case, (name, changes) in enumerate(CASES, start=1):
        jobs = [(changes, seed_of(case, draw, first_seed), apart) for draw in range(draws)]
        results = pool.map(one_draw, jobs) if pool else list(map(one_draw, jobs))
        rows = [r[0] for r in results]
        own_pdl = max([own_pdl] + [r[1] for r in results])
        own_dgd = max([own_dgd] + [r[2] for r in results])
        largest_bin = max([largest_bin] + [r[3] for r in results])
        upward += sum(1 for r in rows if r[3] > 0)
        downward += sum(1 for r in rows if r[1] < 0)
        dgd_sum += sum(r[3] for r in rows)
        pdl_sum += sum(r[1] for r in rows)
        total += len(rows)
        row = combine(rows)
        worst = np.maximum(worst, np.abs(row))
        print(format_row(name, row))
    print(rule)
    print(format_row("largest", worst))
    print(f"PDL mean error below 0 on {downward} of {total} draws, {pdl_sum / total:+.4f} dB on average;"
          f" DGD mean error above 0 on {upward} of {total} draws, {dgd_sum / total:+.2f} units on average.")
    print(f"Against float on the model's own bins: PDL bin {own_pdl:.3f} dB, DGD pair {own_dgd:.1f} units;"
          f" largest bin component {largest_bin} of 8191.")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--draws", type=int, default=1000, help="draws of each case (default 1000)")
    parser.add_argument("--first-seed", type=int, default=1, help="seed of the first draw of the first case")
    parser.add_argument("--axes", choices=("together", "apart", "both"), default="both",
                        help="PDL and DGD on one pair of axes, at independent angles, or both tables")
    parser.add_argument("--jobs", type=int, default=min(8, os.cpu_count() or 1),
                        help="worker processes (default 8 or the processors, if fewer); the output does not"
                             " depend on it")
    args = parser.parse_args()
    if args.draws < 1:
        parser.error("--draws must be at least 1")
    last = seed_of(len(CASES), args.draws - 1, args.first_seed)
    print(f"{args.draws} draws of each case; case i, draw k (from 0) has seed {args.first_seed} + (i - 1)"
          f" + 1000 k, up to {last}.")
    print()
    pool = multiprocessing.Pool(args.jobs) if args.jobs > 1 else None
    try:
        if args.axes in ("together", "both"):
            print_table("PDL and DGD on one pair of axes", args.draws, args.first_seed, False, pool)
        if args.axes in ("apart", "both"):
            print_table("PDL and DGD axes at independent angles", args.draws, args.first_seed, True, pool)
    finally:
        if pool:
            pool.close()
            pool.join()
    print("PDL in dB, DGD in units of 2pi/65536 per bin, c2 in units per bin^2, n2 in Q.10 log2 units per bin^2.")
    print("PDL bin and DGD pair are the largest errors over 63 bins and 62 pairs and over the draws; PDL mean,")
    print("DGD mean, c2 and n2 the signed error of largest magnitude over the draws; DGD avg the mean over the")
    print("draws of the signed DGD mean error.")


def format_row(name, row):
    cells = [format(value, s) for value, s in zip(row, SPEC)]
    return f"{name:16s} | " + " ".join(cells[:7]) + " | " + " ".join(cells[7:])


if __name__ == "__main__":
    main()
