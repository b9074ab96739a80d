#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_cells.py   SLVT share and utilization of a layout
# ----------------------------------------------------------------------

import argparse
import sys

from check_floorplan import PLACED_UTILIZATION_MAX, SPARE_PREFIX, Layout, Report, box_of, core_box, read_lef, read_tcl_settings

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

SLVT_SHARE_MAX = 0.28
UTILIZATION_MAX = PLACED_UTILIZATION_MAX

# Every region is held to the bar of the whole core, so that a crowded
# region can't hide behind the average
REGION_UTILIZATION_MAX = PLACED_UTILIZATION_MAX

ROW_HEIGHT = 0.27


# ----------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------

def read_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    return classes


def read_masters(path):
    return {line.split()[1] for line in open(path) if line.startswith("MACRO ")}


# Taps are counted apart, and fill, decap and antenna diodes not at all
def kind_of(lef_class):
    if lef_class.startswith(("BLOCK", "RING", "PAD", "COVER")):
        return "macro"
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return "tap"
    if lef_class in ("CORE SPACER", "CORE ANTENNACELL"):
        return "physical"
    return "logic"


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def subtract(span, cuts):
    pieces = [span]
    for west, east in sorted(cuts):
        kept = []
        for start, end in pieces:
            if east <= start or west >= end:
                kept.append((start, end))
                continue
            if west > start:
                kept.append((start, west))
            if east < end:
                kept.append((east, end))
        pieces = kept
    return sum(end - start for start, end in pieces)


# Row area inside a column of the core, less what SRAMs and placement
# blockages cover of it
def free_area(layout, obstacles, west, east):
    area = 0.0
    for row_west, row_south, row_east in layout.rows:
        start = max(row_west, west)
        end = min(row_east, east)
        if end <= start:
            continue
        row_north = row_south + ROW_HEIGHT
        cuts = [(box[0], box[2]) for box in obstacles if box[1] < row_north - 1e-6 and box[3] > row_south + 1e-6]
        area += ROW_HEIGHT * subtract((start, end), cuts)
    return area


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

def check_slvt(report, layout, kinds, slvt_masters):
    logic = [item["master"] for item in layout.components.values() if kinds[item["master"]] == "logic"]
    slvt = sum(1 for master in logic if master in slvt_masters)
    share = slvt / len(logic) if logic else 1.0
    report.check(logic and share <= SLVT_SHARE_MAX,
                 "SLVT share %.1f%%: %d SLVT of %d logic cells, taps, fill and decap not counted (at most %.0f%%)"
                 % (100 * share, slvt, len(logic), 100 * SLVT_SHARE_MAX))


def check_utilization(report, layout, sizes, kinds, core):
    area = {"logic": 0.0, "tap": 0.0, "macro": 0.0, "physical": 0.0}
    spare = 0.0
    for name, item in layout.components.items():
        width, height = sizes[item["master"]]
        area[kinds[item["master"]]] += width * height
        if name.startswith(SPARE_PREFIX):
            spare += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = area["logic"] + area["tap"] + area["macro"]
    report.check(used / core_area <= UTILIZATION_MAX,
                 "utilization %.1f%% (%.1f%% without the %.1f um2 of spares): %.1f um2 of cells, %.1f of taps and %.1f of SRAMs "
                 "in a %.1f um2 core, fill and decap not counted (at most %.0f%%)"
                 % (100 * used / core_area, 100 * (used - spare) / core_area, spare, area["logic"], area["tap"], area["macro"],
                    core_area, 100 * UTILIZATION_MAX))


def check_regions(report, layout, sizes, kinds, settings, core):
    obstacles = [box_of(item, sizes) for item in layout.components.values()
                 if kinds[item["master"]] == "macro" and item["place"] is not None]
    obstacles += layout.blockages
    boxes = [box_of(item, sizes) for item in layout.components.values()
             if kinds[item["master"]] in ("logic", "tap") and item["place"] is not None]
    spares = [box_of(item, sizes) for name, item in layout.components.items()
              if name.startswith(SPARE_PREFIX) and item["place"] is not None]
    width = core[2] - core[0]
    for name, (start, end) in settings["regions"].items():
        west = core[0] + start * width
        east = core[0] + end * width
        used = sum((min(box[2], east) - max(box[0], west)) * (box[3] - box[1]) for box in boxes if box[0] < east and box[2] > west)
        spare = sum((min(box[2], east) - max(box[0], west)) * (box[3] - box[1]) for box in spares if box[0] < east and box[2] > west)
        free = free_area(layout, obstacles, west, east)
        util = used / free if free > 0 else float("inf")
        report.check(util <= REGION_UTILIZATION_MAX,
                     "region %-5s %6.2f to %6.2f um: %.1f%% (%.1f%% without spares), %.1f um2 of cells and taps in %.1f um2 "
                     "clear of SRAMs and keep-outs (at most %.0f%%)"
                     % (name, west, east, 100 * util, 100 * (used - spare) / free if free > 0 else float("inf"), used, free,
                        100 * REGION_UTILIZATION_MAX))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", action="append", required=True, help="flow settings that hold the regions")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slvt-lef", action="append", required=True, help="LEF of the SLVT cells")
    args = parser.parse_args()

    lefs = args.lef + [path for path in args.slvt_lef if path not in args.lef]
    sizes, _, _ = read_lef(lefs)
    classes = read_classes(lefs)
    slvt_masters = set().union(*(read_masters(path) for path in args.slvt_lef))
    settings = read_tcl_settings(args.settings)
    layout = Layout(args.layout)
    report = Report()

    # A master without a LEF can't be measured, which fails the check
    unknown = sorted({item["master"] for item in layout.components.values() if item["master"] not in sizes})
    report.check(not unknown, "every master has a LEF view%s" % ((": " + ", ".join(unknown[:5])) if unknown else ""))
    if unknown:
        print("%d checks failed" % len(report.failures))
        return 1
    kinds = {master: kind_of(classes.get(master, "CORE")) for master in sizes}
    unplaced = sorted(name for name, item in layout.components.items() if item["place"] is None)
    report.check(not unplaced, "every cell placed%s" % ((": " + ", ".join(unplaced[:5])) if unplaced else ""))

    core = core_box(layout)
    check_slvt(report, layout, kinds, slvt_masters)
    check_utilization(report, layout, sizes, kinds, core)
    check_regions(report, layout, sizes, kinds, settings, core)

    failed = bool(report.failures)
    print("%d checks failed" % len(report.failures) if failed else "cell check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
