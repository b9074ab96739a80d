#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_unit.py   Runs of the fit unit, phase and CORDIC testbenches
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
HERE = ROOT / "tests" / "unit" / "fit"
CASES = ROOT / "tests" / "cases"

LINT = ["-Wall", "-Wno-DECLFILENAME", "-Wno-UNUSEDPARAM", "-Wno-UNUSEDSIGNAL", "-Wno-PINCONNECTEMPTY",
        "-Wno-TICKCOUNT"]
MODES = ("burst", "gaps", "mixed", "reset")


def config_rows(name):
    for line in (CASES / name).read_text().split("\n"):
        if line.strip():
            yield line.split()


def cordic_runs():
    for name, in_bits, count in config_rows("fit_cordic_configs.txt"):
        plusargs = [f"+vectors={CASES / f'fit_{name}.hex'}", f"+count={count}"]
        yield f"{name}", "cordic.f", "tb_cordic_vector", [f"-GIN_BITS={in_bits}"], plusargs


def phase_runs():
    for name, count in config_rows("fit_phase_configs.txt"):
        plusargs = [f"+vectors={CASES / f'fit_{name}.hex'}", f"+count={count}"]
        yield f"{name}", "phase.f", "tb_fit_phase", [], plusargs


def fit_runs():
    for name, _ in config_rows("fit_pass_configs.txt"):
        for mode in MODES:
            plusargs = [f"+vectors={CASES / f'fit_{name}.hex'}", f"+mode={mode}"]
            yield f"fit_{name}_{mode}", "fit.f", "tb_fit", [], plusargs


BENCHES = {"cordic": cordic_runs, "phase": phase_runs, "fit": fit_runs}


def verilator(run, build, seed):
    name, file_list, top, parameters, plusargs = run
    folder = build / "verilator" / name
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "1", *LINT,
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--simulator", choices=("verilator", "four-state"), default="verilator")
    parser.add_argument("--build", default=str(ROOT / "build" / "fit" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    runs = [run for bench in args.benches for run in BENCHES[bench]()]
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    runner = verilator if args.simulator == "verilator" else four_state
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda run: (run[0], *runner(run, build, args.seed)), runs)
        for name, code, output in results:
            passed = code == 0 and "passed" in output and "rror" not in output
            lines = [line for line in output.split("\n") if "passed" in line or "MISMATCH" in line
                     or "rror" in line]
            print(f"{'PASS' if passed else 'FAIL'} {name}: {lines[0] if lines else output[-400:]}")
            failed += not passed
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
