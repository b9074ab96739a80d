#!/usr/bin/env python3
# ----------------------------------------------------------------------
# sync_mtbf.py   MTBF of every synchronizer from its routed timing
# ----------------------------------------------------------------------

import argparse
import csv
import math
import sys

SECONDS_PER_YEAR = 3.156e7
REQUIRED_YEARS = 1e6

# Resolution time constant and capture window at SS, 0.63 V, 100 C, the
# larger of the rising and falling fits and of the main and deep fits of
# each cell (scripts/flop_tau.py, run tau2)
FLOPS = {
    "SDFHx1_ASAP7_75t_R": (21.4e-12, 9.5e-12),
    "SDFHx1_ASAP7_75t_L": (11.1e-12, 8.7e-12),
    "SDFHx1_ASAP7_75t_SL": (10.2e-12, 6.0e-12),
}

# Clock of each synchronizer and its toggles a second: two per register
# access of 35 ns, the fastest that the handshake allows, for the request
# and the acknowledge, and two per reset for the resets, whose rate the
# interface leaves open, at a sustained reset a second
SYNCHRONIZERS = [
    ("u_regs.u_xreq_sync", "clk", 2 / 35e-9),
    ("u_port.u_xack_sync", "reg_clk", 2 / 35e-9),
    ("u_core_reset", "clk", 2.0),
    ("u_port_reset", "reg_clk", 2.0),
]


def read_table(path):
    values = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values[(row["synchronizer"], row["quantity"])] = row
    return values


def figure(values, path, synchronizer, quantity, column):
    try:
        text = values[(synchronizer, quantity)][column]
    except KeyError:
        raise ValueError(f"{path}: no {synchronizer} {quantity} {column}")
    if text in ("", "-"):
        raise ValueError(f"{path}: {synchronizer} {quantity} {column} is empty")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", metavar="RELEASE=TABLE",
                        help="a release and the sync_paths.tsv of its routed layout")
    parser.add_argument("--tau-scale", type=float, default=1.0,
                        help="multiplies every resolution time constant")
    parser.add_argument("--check", action="store_true",
                        help="fail where a synchronizer is below the requirement")
    parser.add_argument("--expect-fail", action="store_true",
                        help="fault run: succeed only if the check fails")
    arguments = parser.parse_args()

    rows = []
    try:
        for item in arguments.tables:
            release, path = item.split("=", 1)
            values = read_table(path)
            for synchronizer, clock, toggles in SYNCHRONIZERS:
                period = float(figure(values, path, "-", f"{clock}_period_ps", "slow_func")) * 1e-12
                cell = figure(values, path, synchronizer, "meta_cell", "slow_func")
                resolution = float(figure(values, path, synchronizer, "meta_sync_setup_ps", "slow_func")) * 1e-12
                if cell not in FLOPS:
                    raise ValueError(f"{path}: no time constant for {cell}")
                tau, window = FLOPS[cell]
                tau *= arguments.tau_scale
                exponent = resolution / tau - math.log(window * toggles / period)
                years = math.exp(min(exponent, 700)) / SECONDS_PER_YEAR
                required = resolution / math.log(REQUIRED_YEARS * SECONDS_PER_YEAR * window * toggles / period)
                rows.append((release, synchronizer, cell, tau, resolution, period, toggles, years, required))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 0 if arguments.expect_fail else 1

    print(f"{'release':8s} {'synchronizer':20s} {'first flop':20s} {'tau ps':>7s} {'t_r ps':>8s} "
          f"{'clock ps':>8s} {'toggles/s':>10s} {'MTBF years':>11s} {'tau for 1e6 y':>13s}")
    failed = 0
    for release, synchronizer, cell, tau, resolution, period, toggles, years, required in rows:
        verdict = "" if years >= REQUIRED_YEARS else "  below 1e6 years"
        failed += years < REQUIRED_YEARS
        print(f"{release:8s} {synchronizer:20s} {cell:20s} {tau * 1e12:7.1f} {resolution * 1e12:8.1f} "
              f"{period * 1e12:8.0f} {toggles:10.2e} {years:11.1e} {required * 1e12:11.1f} ps{verdict}")
    print(f"{len(rows)} synchronizers, {failed} below {REQUIRED_YEARS:.0e} years")
    status = 1 if arguments.check and failed else 0
    if arguments.expect_fail:
        if status == 0:
            print("FAIL the fault run met the requirement")
            return 1
        print("the MTBF check failed on the faulty input, as it must")
        return 0
    return status


if __name__ == "__main__":
    sys.exit(main())
