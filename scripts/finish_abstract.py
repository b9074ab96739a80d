#!/usr/bin/env python3
# ----------------------------------------------------------------------
# finish_abstract.py   Opens supply and signal pins of the abstract
# ----------------------------------------------------------------------
import argparse
import re
import sys

import lef_shapes

HEADER = """# ----------------------------------------------------------------------
# {name}   Abstract of the routed block, written by make views
# ----------------------------------------------------------------------
"""


def read_supply_layer_shapes(path, units):
    shapes = []
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                found = re.search(r"units (\d+)", line)
                if found:
                    scale = units / int(found.group(1))
                continue
            fields = line.split()
            if len(fields) == 6:
                rect = tuple(int(round(int(value) * scale)) for value in fields[2:])
                shapes.append((fields[0], rect))
    return shapes


# Layer by layer in the writer's order: a supply pin layer keeps only the
# shapes there that are no supply pin, and a signal pin layer loses each
# pin with the layer's largest spacing around it, so that a wire of the
# top can land on the pin and no other wire fits beside it
def rewrite_obstructions(macro, clearances, supply_layer_shapes):
    units = macro["units"]
    die = (0, 0) + macro["size"]
    supply_pins = {}
    signal_pins = {}
    for pin in macro["pins"].values():
        pins = supply_pins if pin["use"] in ("POWER", "GROUND") else signal_pins
        for layer, rect in pin["shapes"]:
            pins.setdefault(layer, []).append(rect)

    layers = []
    for layer, _ in macro["obstructions"] + supply_layer_shapes:
        if layer not in layers:
            layers.append(layer)

    rewritten = []
    for layer in layers:
        if layer in supply_pins:
            kept = sorted({rect for shape_layer, rect in supply_layer_shapes if shape_layer == layer})
            rects = sorted({piece for rect in kept for piece in lef_shapes.subtract(rect, supply_pins[layer])})
        elif layer in signal_pins:
            clearance = int(round(clearances.get(layer, 0.0) * units))
            holes = [lef_shapes.bloat(rect, clearance, die) for rect in signal_pins[layer]]
            rects = sorted({piece for shape_layer, rect in macro["obstructions"] if shape_layer == layer
                            for piece in lef_shapes.subtract(rect, holes)})
        else:
            rects = [rect for shape_layer, rect in macro["obstructions"] if shape_layer == layer]
        if rects:
            rewritten.append((layer, rects))
    return rewritten


def format_obstructions(rewritten, units):
    lines = ["  OBS\n"]
    for layer, rects in rewritten:
        lines.append("    LAYER %s ;\n" % layer)
        for rect in rects:
            lines.append("     RECT  %s ;\n" % " ".join(lef_shapes.to_microns(value, units) for value in rect))
    lines.append("  END\n")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract as the writer gave it")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply-layer-shapes", required=True,
                        help="shapes on the supply pin layers that are no supply pin, in database units")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    macro = lef_shapes.read_macro(args.lef)
    if macro["name"] is None or macro["size"] is None:
        print("FAIL no macro with a size in %s" % args.lef)
        return 1
    _, clearances = lef_shapes.read_clearances(args.tech_lef)
    supply_layer_shapes = read_supply_layer_shapes(args.supply_layer_shapes, macro["units"])
    rewritten = rewrite_obstructions(macro, clearances, supply_layer_shapes)

    with open(args.lef) as handle:
        raw = handle.readlines()
    body = [line for line in raw if not line.startswith("#")]
    start = body.index("  OBS\n")
    end = body.index("  END\n", start)

    name = args.output.rsplit("/", 1)[-1]
    with open(args.output, "w") as handle:
        handle.write(HEADER.format(name=name))
        handle.writelines(body[:start])
        handle.writelines(format_obstructions(rewritten, macro["units"]))
        handle.writelines(body[end + 1:])

    for layer, rects in rewritten:
        print("%-6s %5d obstructions" % (layer, len(rects)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
