#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_routed.py   Routed database gate of continuous integration
# ----------------------------------------------------------------------
import argparse
import re
import sys


def read_pending(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    except FileNotFoundError:
        pass
    return rows


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", text)]


def read_connectivity(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] in ("unrouted_nets", "unconnected_supply_pins"):
                figures[fields[0]] = int(fields[1])
    return figures


def count_violations(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type:"))


def read_slack(path):
    with open(path) as handle:
        text = handle.read()
    setup = re.search(r"setup WNS (-?[\d.]+) ps", text)
    hold = re.search(r"hold WNS (-?[\d.]+) ps", text)
    if not setup or not hold:
        raise ValueError("no setup and hold WNS in %s" % path)
    return float(setup.group(1)), float(hold.group(1))


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, good, text):
        print("%-4s %s" % ("ok" if good else "FAIL", text))
        if not good:
            self.failed += 1


# A miss passes only under its own pending key (route_drc, routed_setup,
# routed_hold) whose row starts with that figure or a worse one, so a miss
# that grows fails again
def judge_listed(report, pending, key, figure, worse, what):
    if key not in pending:
        report.check(False, "%s, not listed under %s" % (what, key))
        return
    quoted = numbers(pending[key])[:1]
    covered = any(worse(value, figure) or value == figure for value in quoted)
    report.check(covered, "%s, listed under %s: %s" % (what, key, pending[key]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--connectivity", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--timing", required=True, help="one-line timing summary after extraction")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    report = Report()
    pending = read_pending(args.pending)

    try:
        connectivity = read_connectivity(args.connectivity)
        violations = count_violations(args.drc)
        setup, hold = read_slack(args.timing)
    except (OSError, ValueError) as error:
        print("FAIL cannot read the routed results: %s" % error)
        return 0 if args.expect_fail else 1

    for name in ("unrouted_nets", "unconnected_supply_pins"):
        if name not in connectivity:
            report.check(False, "%s missing from %s" % (name, args.connectivity))
        else:
            report.check(connectivity[name] == 0, "%s %d" % (name, connectivity[name]))

    if violations == 0:
        report.check(True, "router violations 0")
    else:
        judge_listed(report, pending, "route_drc", violations, lambda a, b: a > b,
                     "router violations %d" % violations)

    for key, slack, name in (("routed_setup", setup, "setup"), ("routed_hold", hold, "hold")):
        if slack >= 0:
            report.check(True, "%s WNS %.1f ps" % (name, slack))
        else:
            judge_listed(report, pending, key, slack, lambda a, b: a < b,
                         "%s WNS %.1f ps" % (name, slack))

    if args.expect_fail:
        if report.failed:
            print("routed check failed on the bad input, as it must")
            return 0
        print("routed check passed a bad input")
        return 1
    print("routed check %s" % ("passed" if report.failed == 0 else "failed"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
