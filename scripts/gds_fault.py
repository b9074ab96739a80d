#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gds_fault.py   Copy of a GDS with one top-cell shape moved, for fault runs
# ----------------------------------------------------------------------

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--layer", required=True, help="layer/datatype of the shape to move")
    parser.add_argument("--dx", type=int, default=36, help="shift in database units")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.input)
    top = layout.top_cell()
    layer, datatype = (int(value) for value in arguments.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        print(f"FAIL layer {arguments.layer} not in {arguments.input}")
        return 1
    for shape in top.shapes(index).each():
        before = str(shape)
        shape.transform(db.Trans(arguments.dx, 0))
        print(f"moved on {arguments.layer} by {arguments.dx}: {before} -> {shape}")
        break
    else:
        print(f"FAIL no shape on {arguments.layer} in the top cell")
        return 1
    layout.write(arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
