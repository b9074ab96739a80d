#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_gds.py   Layer comparison of a flavour ECO's GDS with its start
# ----------------------------------------------------------------------
#
# A flavour ECO swaps a few cells for their threshold-voltage twins and
# changes nothing else. This compares the two stream files cell by cell,
# layer by layer and instance by instance:
#   - every cell that both hold has the same shapes on every layer;
#   - the top cell differs only in instances whose cell became its
#     flavour twin under the same transformation, as many as expected;
#   - a cell that only the ECO's file holds is such a twin;
#   - each swapped pair of cells, flattened, differs only on the layers
#     that are allowed to differ (the threshold-voltage implants);
#   - the swapped instances stand, by their cell boundary, where the
#     final DEF places the instances that the ECO was to swap, on the
#     twin's cell.
# Any other difference, an unparsed file or a missing cell fails.
# Needs the klayout Python module.

import argparse
import re
import sys

try:
    import klayout.db as db
except ImportError:
    print("FAIL the klayout Python module is not available")
    sys.exit(1)

FLAVOUR = re.compile(r"^(\w+_ASAP7_75t_)(SL|L|R)$")
EVENTS_SHOWN = 20


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, one expected")
    return layout


class Differences:
    """Collects the differences that LayoutDiff reports"""

    def __init__(self, start, final):
        self.start, self.final = start, final
        self.cell = None
        self.layer = None
        self.removed = []      # (cell, instance) only in the start layout
        self.added = []        # (cell, instance) only in the final layout
        self.other = []        # any other difference, as text
        self.cells_start_only = []
        self.cells_final_only = []

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name if cell_a is not None else cell_b.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = str(info)

    def instance(self, side):
        def record(array, prop_id):
            layout = self.start if side == "start" else self.final
            entry = (self.cell, layout.cell(array.cell_index).name, str(array.trans), array.size())
            (self.removed if side == "start" else self.added).append(entry)
        return record

    def shape(self, kind, side):
        def record(shape, prop_id):
            self.other.append(f"{kind} only in the {side} layout: cell {self.cell}, layer {self.layer}: {shape}")
        return record

    def note(self, text):
        def record(*arguments):
            self.other.append(f"{text} (cell {self.cell})")
        return record

    def connect(self, diff):
        diff.on_begin_cell = lambda a, b: self.begin_cell(a, b)
        diff.on_begin_layer = lambda info, a, b: self.begin_layer(info, a, b)
        diff.on_instance_in_a_only = self.instance("start")
        diff.on_instance_in_b_only = self.instance("final")
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_a_only", self.shape(kind, "start"))
            setattr(diff, f"on_{kind}_in_b_only", self.shape(kind, "final"))
        diff.on_cell_in_a_only = lambda cell: self.cells_start_only.append(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells_final_only.append(cell.name)
        diff.on_layer_in_a_only = lambda info: self.other.append(f"layer {info} only in the start layout")
        diff.on_layer_in_b_only = lambda info: self.other.append(f"layer {info} only in the final layout")
        diff.on_layer_name_differs = self.note("layer name differs")
        diff.on_cell_name_differs = self.note("cell name differs")
        diff.on_dbu_differs = self.note("database unit differs")
        diff.on_bbox_differs = self.note("bounding box differs")
        diff.on_per_layer_bbox_differs = self.note("bounding box of a layer differs")
        diff.on_instance_count_differs = lambda a, b: None
        diff.on_layer_count_differs = lambda a, b: None


def def_components(path, pattern):
    """Lower-left corner, in DEF units, and cell of each matching component"""
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units, found, inside = None, {}, False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and re.search(pattern, line.split()[1] if line.lstrip().startswith("-") else ""):
                match = component.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                name, master, x, y, orient = match.groups()
                found[name] = (master, int(x), int(y))
    if units is None or not inside:
        raise ValueError(f"{path}: no UNITS or COMPONENTS section")
    return units, found


def flat_layers(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"cell {name} missing")
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            shapes[str(layout.get_info(index))] = region
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="GDS of the layout that the ECO starts from")
    parser.add_argument("--final", required=True, help="GDS of the ECO")
    parser.add_argument("--count", type=int, required=True, help="instances swapped for a flavour twin")
    parser.add_argument("--flavour", required=True, choices=["SL", "L", "R"])
    parser.add_argument("--layers", required=True,
                        help="comma-separated layer/datatype pairs on which a twin may differ")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the ECO")
    parser.add_argument("--cells", required=True, help="pattern of the instances that the ECO swaps")
    parser.add_argument("--boundary", required=True, help="layer/datatype of the cells' boundary")
    parser.add_argument("--expect-fail", action="store_true", help="a fault run: pass only if the check fails")
    arguments = parser.parse_args()
    allowed = set(arguments.layers.split(","))

    failures = []
    swaps = []
    try:
        start, final = read(arguments.start), read(arguments.final)
        differences = Differences(start, final)
        diff = db.LayoutDiff()
        differences.connect(diff)
        flags = db.LayoutDiff.Verbose
        same = diff.compare(start, final, flags)
        failures.extend(differences.other)

        # Instances: each removed one pairs with an added twin under the same transformation
        added = {(cell, trans, size): child for cell, child, trans, size in differences.added}
        if len(added) != len(differences.added):
            failures.append("two added instances share a transformation")
        top = final.top_cell().name
        for cell, child, trans, size in differences.removed:
            twin = added.pop((cell, trans, size), None)
            old, new = FLAVOUR.match(child), FLAVOUR.match(twin or "")
            if cell != top:
                failures.append(f"instance of {child} at {trans} changed inside cell {cell}")
            elif twin is None:
                failures.append(f"instance of {child} at {trans} removed or moved")
            elif not (old and new and old.group(1) == new.group(1) and new.group(2) == arguments.flavour):
                failures.append(f"instance of {child} at {trans} became {twin}, not its {arguments.flavour} twin")
            else:
                swaps.append((child, twin, trans))
        for (cell, trans, size), child in sorted(added.items()):
            failures.append(f"instance of {child} at {trans} added in cell {cell}")
        if len(swaps) != arguments.count:
            failures.append(f"{len(swaps)} instances swapped, {arguments.count} expected")
        if same and arguments.count:
            failures.append("the two layouts are the same")

        # Cells that only one side holds
        twins = {new for old, new, trans in swaps}
        swapped_from = {old for old, new, trans in swaps}
        for name in differences.cells_final_only:
            if name not in twins:
                failures.append(f"cell {name} only in the final layout")
        for name in differences.cells_start_only:
            if name not in swapped_from:
                failures.append(f"cell {name} only in the start layout")

        # Each twin pair, flattened, differs only on the allowed layers
        for old, new in sorted({(old, new) for old, new, trans in swaps}):
            layout_old = final if final.cell(old) is not None else start
            before, after = flat_layers(layout_old, old), flat_layers(final, new)
            differing = []
            for layer in sorted(set(before) | set(after)):
                a = before.get(layer, db.Region())
                b = after.get(layer, db.Region())
                if not (a ^ b).is_empty():
                    differing.append(layer)
            outside = [layer for layer in differing if layer not in allowed]
            print(f"twins {old} -> {new}: differ on layers {', '.join(differing) or 'none'}")
            if outside:
                failures.append(f"{old} and {new} differ on layers {', '.join(outside)}, outside {arguments.layers}")

        # Where the swapped instances stand, against the final DEF
        units, placed = def_components(arguments.def_file, arguments.cells)
        scale = 1.0 / final.dbu / units
        layer, datatype = (int(value) for value in arguments.boundary.split("/"))
        boundary = final.find_layer(layer, datatype)
        if boundary is None:
            raise ValueError(f"boundary layer {arguments.boundary} not in {arguments.final}")
        expected = {(master, round(x * scale), round(y * scale)) for master, x, y in placed.values()}
        seen = set()
        for old, new, trans in swaps:
            box = final.cell(new).bbox_per_layer(boundary).transformed(db.Trans.from_s(trans))
            seen.add((new, box.left, box.bottom))
        print(f"{len(placed)} instances match {arguments.cells} in {arguments.def_file}")
        for master, x, y in sorted(expected - seen):
            failures.append(f"{master} at {x},{y} in the DEF has no swapped instance there in the GDS")
        for master, x, y in sorted(seen - expected):
            failures.append(f"swapped {master} at {x},{y} in the GDS is none of the DEF's {arguments.cells}")
    except (OSError, RuntimeError, ValueError) as error:
        failures.append(str(error))

    for old, new, trans in swaps:
        print(f"swapped {old} -> {new} at {trans}")
    for failure in failures[:EVENTS_SHOWN]:
        print(f"FAIL {failure}")
    if len(failures) > EVENTS_SHOWN:
        print(f"FAIL ... {len(failures) - EVENTS_SHOWN} more differences")
    if failures:
        if arguments.expect_fail:
            print(f"{len(failures)} differences found, as the fault run must")
            return 0
        return 1
    if arguments.expect_fail:
        print("FAIL the fault run passed: the comparison did not see the changed layout")
        return 1
    print(f"pass: {arguments.final} differs from {arguments.start} only in {len(swaps)} instances "
          f"swapped for their {arguments.flavour} twins, on layers {arguments.layers} of the twins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
