#!/usr/bin/env python3
# ----------------------------------------------------------------------
# endpoint_classes.py   Failing setup endpoints by path class
# ----------------------------------------------------------------------
import argparse
import csv
import re
import statistics
import sys

# First match wins, on the endpoint's register name
CLASSES = [
    ("FFT twiddle multiplier", r"\.u_twiddle[12]\."),
    ("FFT butterfly stage", r"\.u_stage[1-6]\."),
    ("Jones multiplier, Booth and tree",
     r"^u_jones\.(u_det\.u_\w+|u_pdl\.u_(det|frob)_square|u_dgd\.u_(u|w|upper|lower|disc|phase)_(re|im|x|y))\.(sum|carry)_q"),
    ("Jones multiplier, product", r"^u_jones\.(u_det\.u_\w+|u_pdl\.u_\w+_square|u_dgd\.u_(u|w|upper|lower|disc|phase)_(re|im|x|y))\."),
    ("DGD CORDIC iteration", r"^u_jones\.u_dgd\.u_(phase_vector|disc_vector|rotate)\."),
    ("Square root", r"^u_jones\.u_(pdl|dgd)\.u_root\."),
    ("Jones logarithm and scale", r"^u_jones\.u_(pdl|dgd)\.u_(log\w*|scale\w*|root_gain)\."),
    ("Jones other", r"^u_jones\."),
    ("Fit phase CORDIC", r"^u_fit\.u_phase\."),
    ("Unwrap recursion", r"^u_fit\.u_unwrap\."),
    ("Fit solve multiplier", r"^u_fit\.u_solve\.u_mult"),
    ("Fit solve and moments", r"^u_fit\."),
    ("Summary", r"^u_summary\."),
    ("Other", r""),
]


def classify(endpoint):
    name = re.sub(r"\$_\w+/D$|/D$", "", endpoint)
    for label, pattern in CLASSES:
        if re.search(pattern, name):
            return label
    return "Other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="placed_failing_endpoints.tsv")
    args = parser.parse_args()
    groups = {label: [] for label, _ in CLASSES}
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        print("endpoint_classes: no failing endpoint read")
        return 1
    for row in rows:
        groups[classify(row["endpoint"])].append(row)
    print(f"{'Class':36s} {'Endpoints':>9s} {'Worst ps':>9s} {'Stages':>7s}  Worst endpoint")
    for label, _ in CLASSES:
        members = groups[label]
        if not members:
            continue
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        stages = statistics.median(int(row["stages"]) for row in members)
        print(f"{label:36s} {len(members):9d} {float(worst['slack_ps']):9.1f} {stages:7.0f}  {worst['endpoint']}")
    print(f"{'All':36s} {len(rows):9d} {min(float(row['slack_ps']) for row in rows):9.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
