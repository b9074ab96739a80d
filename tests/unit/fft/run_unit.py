#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_unit.py   Verilator runs of the FFT unit testbenches
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "fft"
CASES = ROOT / "tests" / "cases"


def booth_runs():
    for line in (CASES / "booth_configs.txt").read_text().split("\n"):
        if not line.strip():
            continue
        name, terms, a_bits, b_bits, negate, p_bits, count = line.split()
        parameters = [f"-GTERMS={terms}", f"-GA_BITS={a_bits}", f"-GB_BITS={b_bits}",
                      f"-GNEGATE={negate}", f"-GP_BITS={p_bits}"]
        plusargs = [f"+vectors={CASES / f'booth_{name}.hex'}", f"+count={count}"]
        yield f"booth_{name}", "booth.f", "tb_booth_mult", parameters, plusargs


def cmult_runs():
    for line in (CASES / "cmult_configs.txt").read_text().split("\n"):
        if not line.strip():
            continue
        name, a_bits, b_bits, p_bits, count = line.split()
        parameters = [f"-GA_BITS={a_bits}", f"-GB_BITS={b_bits}", f"-GP_BITS={p_bits}"]
        plusargs = [f"+vectors={CASES / f'cmult_{name}.hex'}", f"+count={count}"]
        yield f"cmult_{name}", "cmult.f", "tb_cmult", parameters, plusargs


def fft_runs():
    for line in (CASES / "fft_configs.txt").read_text().split("\n"):
        if not line.strip():
            continue
        name, vectors, gaps, frames, gate = line.split()
        plusargs = [f"+vectors={CASES / vectors}", f"+gaps={CASES / gaps}",
                    f"+frames={frames}", f"+gate={gate}"]
        yield f"fft_{name}", "fft.f", "tb_fft_pipe", [], plusargs


BENCHES = {"booth": booth_runs, "cmult": cmult_runs, "fft": fft_runs}


def verilate(run, build, seed):
    name, file_list, top, parameters, plusargs = run
    folder = build / name
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", "-Wno-TICKCOUNT",
               "-F", str(HERE / file_list), "--top", top,
               *parameters, "--Mdir", str(folder), "-o", "sim"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        return name, False, result.stdout + result.stderr
    result = subprocess.run([str(folder / "sim"), *plusargs, f"+seed={seed}"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and "passed" in output and "Error" not in output
    return name, passed, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--build", default=str(ROOT / "build" / "fft_unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true",
                        help="print file list, top, parameters and plusargs of each run")
    args = parser.parse_args()

    runs = [run for bench in args.benches for run in BENCHES[bench]()]
    if args.list:
        for name, file_list, top, parameters, plusargs in runs:
            print(" ".join([str(HERE / file_list), top, *parameters, *plusargs]))
        return 0

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, passed, output in pool.map(lambda run: verilate(run, build, args.seed), runs):
            summary = [line for line in output.split("\n") if "passed" in line or "failed" in line
                       or "MISMATCH" in line or "Error" in line]
            print(f"{'PASS' if passed else 'FAIL'} {name}: {summary[0] if summary else output[-400:]}")
            failed += not passed
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
