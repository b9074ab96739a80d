#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_shift_liberty.py   Scan arcs of a shift-mode timing model
# ----------------------------------------------------------------------
import argparse
import csv
import math
import re
import sys

TOP = "pennar_jma"
SHIFT_PERIOD = 10000.0
CHAINS = 16
CHAIN_CLOCK = {chain: "clk" for chain in range(15)} | {15: "reg_clk"}
CLOCKS = ("clk", "reg_clk")

CORNERS = {
    "SS": {"name": "slow", "voltage": 0.63, "temperature": 100.0},
    "FF": {"name": "fast", "voltage": 0.77, "temperature": 0.0},
}

# Values are quoted at a 20 ps transition on both pins and a 4 fF load,
# the budget load of every output
REFERENCE = {
    "related_pin_transition": 20.0,
    "constrained_pin_transition": 20.0,
    "input_net_transition": 20.0,
    "total_output_net_capacitance": 4.0,
}

# Enable pins that scan_en must reach, by cell, pin and clock
REQUIRED_REACH = [("SDFH", "SE", "clk"), ("SDFH", "SE", "reg_clk"), ("ICG", "SE", "clk")]
CELL_WORDS = {"SDFH": "flops", "ICG": "clock gates"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, good, text):
        print("%-4s %s" % ("ok" if good else "FAIL", text))
        if not good:
            self.failed += 1


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# ----------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<open>\w+)\s*\((?P<open_args>[^)]*)\)\s*\{ |
    (?P<close>\}) |
    (?P<simple>\w+)\s*:\s*(?P<value>[^;]*); |
    (?P<complex>\w+)\s*\((?P<complex_args>[^)]*)\)\s*;
""", re.VERBOSE)


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group("open"):
            group = Group(match.group("open"), match.group("open_args").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        elif match.group("simple"):
            stack[-1].attributes[match.group("simple")] = match.group("value").strip().strip('"')
        else:
            stack[-1].attributes[match.group("complex")] = match.group("complex_args")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+|nan|inf", text.replace('"', " "))]


# A table as its axes and values; a scalar template has no axes
def table(group, templates):
    values = numbers(group.attributes.get("values", ""))
    axes = []
    template = templates.get(group.name)
    for index in (1, 2):
        variable = template.attributes.get("variable_%d" % index) if template else None
        points = group.attributes.get("index_%d" % index) or (template.attributes.get("index_%d" % index) if template else None)
        if variable and points:
            axes.append((variable, numbers(points)))
    return axes, values


def interpolate(points, value):
    if len(points) == 1:
        return 0, 0, 0.0
    upper = next((at for at in range(1, len(points)) if points[at] >= value), len(points) - 1)
    lower = upper - 1
    return lower, upper, (value - points[lower]) / (points[upper] - points[lower])


def at_reference(axes, values):
    if not axes:
        return values[0]
    if len(axes) == 1:
        lower, upper, share = interpolate(axes[0][1], REFERENCE[axes[0][0]])
        return values[lower] + share * (values[upper] - values[lower])
    width = len(axes[1][1])
    row_lower, row_upper, row_share = interpolate(axes[0][1], REFERENCE[axes[0][0]])
    column_lower, column_upper, column_share = interpolate(axes[1][1], REFERENCE[axes[1][0]])

    def row(at):
        left = values[at * width + column_lower]
        right = values[at * width + column_upper]
        return left + column_share * (right - left)

    return row(row_lower) + row_share * (row(row_upper) - row(row_lower))


# ----------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------

class Arc:
    def __init__(self, pin, group, templates):
        self.pin = pin
        self.clock = group.attributes.get("related_pin", "")
        self.kind = group.attributes.get("timing_type", "")
        self.early = "sdf_cond" in group.attributes
        self.tables = {table_group.kind: table(table_group, templates) for table_group in group.groups}


def arcs_of(cell, templates):
    found = {}
    for pin in cell.groups:
        members = pin.children("pin") if pin.kind == "bus" else [pin] if pin.kind == "pin" else []
        for member in members:
            found[member.name] = [Arc(member.name, group, templates) for group in member.children("timing")]
    return found


def pick(arcs, clock, kind, early=None):
    return [arc for arc in arcs if arc.clock == clock and arc.kind == kind and (early is None or arc.early == early)]


def sane_constraint(report, arc):
    edges = [arc.tables.get(edge) for edge in ("rise_constraint", "fall_constraint")]
    values = [value for edge in edges if edge for value in edge[1]]
    good = all(edges) and values and all(math.isfinite(value) and abs(value) < SHIFT_PERIOD for value in values)
    report.check(good, "%s: %s against %s has rise and fall tables, finite and within the %.0f ps shift period"
                 % (arc.pin, arc.kind, arc.clock, SHIFT_PERIOD))


# The setup and hold window of each table entry must be open
def open_window(report, setup, hold):
    good = True
    for edge in ("rise_constraint", "fall_constraint"):
        if edge not in setup.tables or edge not in hold.tables:
            good = False
            continue
        setup_axes, setup_values = setup.tables[edge]
        hold_axes, hold_values = hold.tables[edge]
        if setup_axes == hold_axes:
            good = good and all(late + early > 0 for late, early in zip(setup_values, hold_values))
        else:
            good = good and at_reference(setup_axes, setup_values) + at_reference(hold_axes, hold_values) > 0
    report.check(good, "%s: setup plus hold against %s above 0 in every table entry" % (setup.pin, setup.clock))


def sane_delay(report, late, early):
    good = True
    for edge in ("cell_rise", "cell_fall"):
        late_axes, late_values = late.tables.get(edge, ([], []))
        early_axes, early_values = early.tables.get(edge, ([], []))
        good = good and late_values and early_values
        good = good and all(math.isfinite(value) and 0 < value < SHIFT_PERIOD for value in late_values + early_values)
        if good and late_axes == early_axes:
            good = all(slow >= fast for slow, fast in zip(late_values, early_values))
    report.check(good, "%s: clock-to-output against %s above 0, below the shift period, early not above late"
                 % (late.pin, late.clock))


def quoted(arc, edge):
    axes, values = arc.tables[edge]
    return at_reference(axes, values)


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_library(report, library, corner):
    expected = "%s_shift_%s" % (TOP, CORNERS[corner]["name"])
    report.check(library.name == expected, "library %s, expected %s" % (library.name, expected))
    report.check(library.attributes.get("time_unit") == "1ps", "time unit %s, expected 1ps" % library.attributes.get("time_unit"))
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    report.check(voltage == CORNERS[corner]["voltage"] and temperature == CORNERS[corner]["temperature"],
                 "operating point %.2f V, %.0f C, expected %s at %.2f V, %.0f C"
                 % (voltage, temperature, corner, CORNERS[corner]["voltage"], CORNERS[corner]["temperature"]))


def check_clocks(report, arcs):
    for clock in CLOCKS:
        pin_arcs = arcs.get(clock, [])
        period = pick(pin_arcs, clock, "minimum_period")
        trees = [pick(pin_arcs, "", kind) for kind in ("min_clock_tree_path", "max_clock_tree_path")]
        minimum = max(quoted(arc, "rise_constraint") for arc in period) if period else float("nan")
        report.check(bool(period) and minimum < SHIFT_PERIOD and all(trees),
                     "%s: minimum period %.1f ps below the shift period, early and late clock tree arcs" % (clock, minimum))


def check_scan_ports(report, arcs, rows):
    for chain in range(CHAINS):
        clock = CHAIN_CLOCK[chain]
        other = [name for name in CLOCKS if name != clock][0]

        pin = "scan_in[%d]" % chain
        pin_arcs = arcs.get(pin, [])
        found = {kind: pick(pin_arcs, clock, kind) for kind in ("setup_rising", "hold_rising")}
        for kind, kind_arcs in found.items():
            if not kind_arcs:
                report.check(False, "%s: no %s arc against %s" % (pin, kind, clock))
            for arc in kind_arcs:
                sane_constraint(report, arc)
        if all(found.values()):
            open_window(report, found["setup_rising"][0], found["hold_rising"][0])
            rows.append((pin, clock, "setup", quoted(found["setup_rising"][0], "rise_constraint"),
                         quoted(found["setup_rising"][0], "fall_constraint")))
            rows.append((pin, clock, "hold", quoted(found["hold_rising"][0], "rise_constraint"),
                         quoted(found["hold_rising"][0], "fall_constraint")))
        crossing = [arc for arc in pin_arcs if arc.clock == other]
        report.check(not crossing, "%s: no arc against %s, since no chain crosses clocks" % (pin, other))

        pin = "scan_out[%d]" % chain
        pin_arcs = arcs.get(pin, [])
        late = pick(pin_arcs, clock, "rising_edge", early=False)
        early = pick(pin_arcs, clock, "rising_edge", early=True)
        if not late or not early:
            report.check(False, "%s: no rising_edge arc against %s, late and early" % (pin, clock))
        else:
            sane_delay(report, late[0], early[0])
            rows.append((pin, clock, "late", quoted(late[0], "cell_rise"), quoted(late[0], "cell_fall")))
            rows.append((pin, clock, "early", quoted(early[0], "cell_rise"), quoted(early[0], "cell_fall")))
        crossing = [arc for arc in pin_arcs if arc.clock == other]
        report.check(not crossing, "%s: no arc against %s, since no chain crosses clocks" % (pin, other))


def check_scan_enable(report, arcs, rows):
    pin_arcs = arcs.get("scan_en", [])
    for clock in CLOCKS:
        found = {kind: pick(pin_arcs, clock, kind) for kind in ("setup_rising", "hold_rising")}
        for kind, kind_arcs in found.items():
            if not kind_arcs:
                report.check(False, "scan_en: no %s arc against %s" % (kind, clock))
            for arc in kind_arcs:
                sane_constraint(report, arc)
        if all(found.values()):
            open_window(report, found["setup_rising"][0], found["hold_rising"][0])
            rows.append(("scan_en", clock, "setup", quoted(found["setup_rising"][0], "rise_constraint"),
                         quoted(found["setup_rising"][0], "fall_constraint")))
            rows.append(("scan_en", clock, "hold", quoted(found["hold_rising"][0], "rise_constraint"),
                         quoted(found["hold_rising"][0], "fall_constraint")))


# The session's table of enable pins behind scan_en and their checks
def check_reach(report, path):
    with open(path) as handle:
        lines = list(csv.DictReader(handle, delimiter="\t"))
    seen = set()
    for line in lines:
        key = (line["cell"], line["pin"], line["clock"])
        seen.add(key)
        reached, setup, hold = int(line["reached"]), int(line["setup"]), int(line["hold"])
        text = "scan_en reaches %d %s pins of %s %s on %s" % (reached, key[1], key[0], CELL_WORDS.get(key[0], "cells"), key[2])
        if setup != reached:
            report.check(False, "%s, %d with a setup check" % (text, setup))
        elif hold != reached:
            report.check(False, "%s, %d with a hold check" % (text, hold))
        else:
            report.check(reached > 0, "%s, each with setup and hold checks against it" % text)
    for key in REQUIRED_REACH:
        if key not in seen:
            report.check(False, "scan_en reaches no %s pin of %s %s on %s" % (key[1], key[0], CELL_WORDS[key[0]], key[2]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--reach", required=True, help="table of the enable pins behind scan_en, from the model's session")
    args = parser.parse_args()

    root = read_liberty(args.liberty)
    libraries = root.children("library")
    cells = [cell for library in libraries for cell in library.children("cell") if cell.name == TOP]
    if len(libraries) != 1 or len(cells) != 1:
        print("FAIL %s holds %d libraries and %d cells named %s, expected one of each" % (args.liberty, len(libraries), len(cells), TOP))
        return 1
    templates = {group.name: group for group in libraries[0].children("lu_table_template")}
    arcs = arcs_of(cells[0], templates)

    report = Report()
    rows = []
    check_library(report, libraries[0], args.corner)
    check_clocks(report, arcs)
    check_scan_ports(report, arcs, rows)
    check_scan_enable(report, arcs, rows)
    check_reach(report, args.reach)

    print()
    print("%-13s %-8s %-6s %9s %9s   (ps, 20 ps transitions, 4 fF load)" % ("pin", "clock", "arc", "rise", "fall"))
    for pin, clock, kind, rise, fall in rows:
        print("%-13s %-8s %-6s %9.1f %9.1f" % (pin, clock, kind, rise, fall))

    if report.failed:
        print("%d checks failed" % report.failed)
        return 1
    print("shift model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
