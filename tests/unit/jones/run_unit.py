#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_unit.py   Runs of the Jones unit testbenches
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "jones"
CASES = ROOT / "tests" / "cases"

# name, file list, top, parameters, plusargs
RUNS = [
    ("bitlen_5", "bitlen.f", "tb_bitlen", ["-GBITS=5"], []),
    ("bitlen_16", "bitlen.f", "tb_bitlen", ["-GBITS=16"], []),
    ("bitlen_31", "bitlen.f", "tb_bitlen", ["-GBITS=31"], []),
    ("bitlen_36", "bitlen.f", "tb_bitlen", ["-GBITS=36"], []),
    ("isqrt_8_d1", "isqrt.f", "tb_isqrt", ["-GIN_BITS=8", "-GDIGITS=1"], []),
    ("isqrt_9_z3", "isqrt.f", "tb_isqrt", ["-GIN_BITS=9", "-GZERO_BITS=3"], []),
    ("isqrt_13", "isqrt.f", "tb_isqrt", ["-GIN_BITS=13"], []),
    ("isqrt_16", "isqrt.f", "tb_isqrt", ["-GIN_BITS=16"], []),
    ("isqrt_16_d3", "isqrt.f", "tb_isqrt", ["-GIN_BITS=16", "-GDIGITS=3"], []),
    ("isqrt_20_z12", "isqrt.f", "tb_isqrt", ["-GIN_BITS=20", "-GZERO_BITS=12"], []),
    ("isqrt_20_z12_d3", "isqrt.f", "tb_isqrt", ["-GIN_BITS=20", "-GZERO_BITS=12", "-GDIGITS=3"], []),
    ("isqrt_32", "isqrt.f", "tb_isqrt", ["-GIN_BITS=32"], []),
    ("isqrt_32_d3", "isqrt.f", "tb_isqrt", ["-GIN_BITS=32", "-GDIGITS=3"], []),
    ("isqrt_32_d1", "isqrt.f", "tb_isqrt", ["-GIN_BITS=32", "-GDIGITS=1"], []),
    ("isqrt_16_z12_d3", "isqrt.f", "tb_isqrt", ["-GIN_BITS=16", "-GZERO_BITS=12", "-GDIGITS=3"], []),
    ("isqrt_28_d3", "isqrt.f", "tb_isqrt", ["-GIN_BITS=28", "-GDIGITS=3"], []),
    ("log2_15", "log2.f", "tb_log2", ["-GIN_BITS=15"], [f"+vectors={CASES / 'jones_log2_15.hex'}"]),
    ("log2_28", "log2.f", "tb_log2", ["-GIN_BITS=28"], [f"+vectors={CASES / 'jones_log2_28.hex'}"]),
    ("rotate_18_i1", "cordic_rotate.f", "tb_cordic_rotate", ["-GIN_BITS=18", "-GITERATIONS=1"],
     [f"+vectors={CASES / 'jones_rotate_18.hex'}"]),
    ("rotate_18_i2", "cordic_rotate.f", "tb_cordic_rotate", ["-GIN_BITS=18", "-GITERATIONS=2"],
     [f"+vectors={CASES / 'jones_rotate_18.hex'}"]),
    ("rotate_18_i3", "cordic_rotate.f", "tb_cordic_rotate", ["-GIN_BITS=18", "-GITERATIONS=3"],
     [f"+vectors={CASES / 'jones_rotate_18.hex'}"]),
    ("rotate_14_i1", "cordic_rotate.f", "tb_cordic_rotate", ["-GIN_BITS=14", "-GOUT_BITS=15", "-GITERATIONS=1"],
     [f"+vectors={CASES / 'jones_rotate_14.hex'}"]),
    ("rotate_14_i2", "cordic_rotate.f", "tb_cordic_rotate", ["-GIN_BITS=14", "-GOUT_BITS=15", "-GITERATIONS=2"],
     [f"+vectors={CASES / 'jones_rotate_14.hex'}"]),
    ("jones", "jones.f", "tb_jones", [], [f"+vectors={CASES / 'jones_bins.hex'}"]),
]

SEEDS = {"jones": [1, 2, 3]}


def verilator(run, build, seed):
    name, file_list, top, parameters, plusargs = run
    folder = build / "verilator" / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", "-Wno-fatal", "-Wno-DECLFILENAME",
               "-F", str(HERE / file_list), "--top", top, *parameters, "--Mdir", str(folder), "-o", "sim"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        return result.returncode, result.stdout + result.stderr
    result = subprocess.run([str(folder / "sim"), *plusargs, f"+seed={seed}"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def four_state(run, build, seed):
    name, file_list, top, parameters, plusargs = run
    command = [str(ROOT / "tools" / "simulate_unit.sh"), str(HERE / file_list), top, str(seed),
               *parameters, *plusargs, f"+seed={seed}"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=HERE)
    return result.returncode, result.stdout + result.stderr


def run_seeds(runner, run, build):
    output = ""
    passed = True
    for seed in SEEDS.get(run[0], [1]):
        code, text = runner(run, build, seed)
        output += text
        passed = passed and code == 0 and " passed" in text and "MISMATCH" not in text and "rror" not in text
    return run[0], passed, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="runs to do, all by default")
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--build", default=str(ROOT / "build" / "jones_unit"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true",
                        help="print file list, top, parameters and plusargs of each run")
    args = parser.parse_args()

    runs = [run for run in RUNS if not args.names or run[0] in args.names]
    if args.list:
        for name, file_list, top, parameters, plusargs in runs:
            print(" ".join([name, str(HERE / file_list), top, *parameters, *plusargs]))
        return 0

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    runner = verilator if args.simulator == "verilator" else four_state
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, output in pool.map(lambda run: run_seeds(runner, run, build), runs):
            lines = [line for line in output.splitlines() if "passed" in line or "MISMATCH" in line
                     or "rror" in line]
            print(f"{'PASS' if passed else 'FAIL'} {name}: {lines[0] if lines else output.strip()[-400:]}")
            failed += 0 if passed else 1
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
