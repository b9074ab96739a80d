#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slices.py   Sliced registers against their slots after legalization
# ----------------------------------------------------------------------

import argparse
import csv
import re
import sys

from check_floorplan import Layout, Report, box_of, read_lef


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def inside(box, slot):
    return box[0] >= slot[0] - 1e-6 and box[1] >= slot[1] - 1e-6 and box[2] <= slot[2] + 1e-6 and box[3] <= slot[3] + 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--slots", required=True, help="slots written by the slice placement")
    parser.add_argument("--groups", required=True, help="name patterns of the sliced groups")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--swap-first", action="store_true", help="swap the places of two bits of the first slice, to see the check fail")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    sizes, _, _ = read_lef(args.lef)
    layout = Layout(args.placed)
    slots = read_table(args.slots)
    groups = read_table(args.groups)
    report = Report()

    if args.swap_first and len(slots) > 1:
        first, second = slots[0]["instance"], slots[1]["instance"]
        layout.components[first]["place"], layout.components[second]["place"] = \
            layout.components[second]["place"], layout.components[first]["place"]
        print("note: places of %s and %s swapped" % (first, second))

    # Each register inside its own slot
    by_instance = {}
    misplaced = []
    missing = []
    for slot in slots:
        name = slot["instance"]
        by_instance[name] = slot
        component = layout.components.get(name)
        if component is None or component["place"] is None:
            missing.append(name)
            continue
        box = box_of(component, sizes)
        region = tuple(float(slot[key]) for key in ("slot_west", "slot_south", "slot_east", "slot_north"))
        if not inside(box, region):
            misplaced.append("%s at (%.2f, %.2f)" % (name, box[0], box[1]))
    report.check(not missing, "%d sliced registers present and placed%s" % (len(slots), (": " + ", ".join(missing[:5])) if missing else ""))
    report.check(not misplaced, "every sliced register inside its slot%s" % ((": " + "; ".join(misplaced[:5])) if misplaced else ""))

    # Bit order within each column of each tier
    columns = {}
    for slot in slots:
        component = layout.components.get(slot["instance"])
        if component is None or component["place"] is None:
            continue
        key = (slot["group"], slot["tier"], slot["column"])
        columns.setdefault(key, []).append((int(slot["bit"]), component["place"][1], slot["instance"]))
    disordered = []
    for key, items in sorted(columns.items()):
        by_bit = [name for _, _, name in sorted(items)]
        by_height = [name for _, _, name in sorted(items, key=lambda item: (item[1], item[0]))]
        if by_bit != by_height:
            disordered.append("%s tier %s column %s" % key)
    report.check(not disordered, "bits in order, one row per bit, in %d columns%s" % (len(columns), (": " + "; ".join(disordered[:5])) if disordered else ""))

    # No register of a sliced group outside the slot table
    outside = []
    counts = {}
    for group in groups:
        pattern = re.compile(group["pattern"])
        for name, component in layout.components.items():
            if component["master"].startswith(("SDFH", "DFF")) and pattern.fullmatch(name):
                counts[group["group"]] = counts.get(group["group"], 0) + 1
                if name not in by_instance:
                    outside.append(name)
    for group in groups:
        report.check(counts.get(group["group"], 0) > 0, "group %s: %d registers found by name" % (group["group"], counts.get(group["group"], 0)))
    report.check(not outside, "no sliced register outside the slots%s" % ((": " + ", ".join(outside[:5])) if outside else ""))

    failed = bool(report.failures)
    print("%d checks failed" % len(report.failures) if failed else "slice check passed")
    if args.expect_fail:
        print("the check %s on the faulty input, as it must" % ("failed" if failed else "PASSED"))
        return 0 if failed else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
