#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py   LEF abstract against the routed DEF
# ----------------------------------------------------------------------
import argparse
import re
import sys

import lef_shapes


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, good, text):
        print("%-4s %s" % ("ok" if good else "FAIL", text))
        if not good:
            self.failed += 1


# Die and pin names of the DEF; the file is read only up to its pins
def read_def(path):
    units = None
    die = None
    pins = set()
    inside_pins = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("PINS"):
                inside_pins = True
            elif line.startswith("END PINS"):
                break
            elif inside_pins and line.lstrip().startswith("- "):
                pins.add(line.split()[1])
    return units, die, pins


# Buses are counted by bit, so that a layer's nets read as tap_data[80]
def net_summary(names):
    buses = {}
    for name in sorted(names):
        base = re.sub(r"\[\d+\]$", "", name)
        buses[base] = buses.get(base, 0) + (1 if base != name else 0)
    return ", ".join(base + ("[%d]" % bits if bits else "") for base, bits in buses.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF of the same layout")
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()

    report = Report()
    macro = lef_shapes.read_macro(args.lef)
    units = macro["units"]
    def_units, def_die, def_pins = read_def(args.def_path)
    routing_layers, clearances = lef_shapes.read_clearances(args.tech_lef)
    if macro["name"] is None or macro["size"] is None or def_die is None or def_units is None:
        print("FAIL no macro with a size in %s, or no die in %s" % (args.lef, args.def_path))
        return 1

    die = (0, 0) + macro["size"]
    die_area = lef_shapes.area(die)

    def microns(value):
        return lef_shapes.to_microns(value, units)

    # Pins and obstructions by layer
    pins = {}
    obstructions = {}
    for name, pin in macro["pins"].items():
        for layer, rect in pin["shapes"]:
            pins.setdefault(layer, []).append((name, pin["use"], rect))
    for layer, rect in macro["obstructions"]:
        obstructions.setdefault(layer, []).append(rect)

    print("%-6s %5s %5s %6s %7s  %s" % ("layer", "pins", "nets", "obs", "share", "names"))
    for layer in sorted(set(pins) | set(obstructions), key=lambda name: (name not in routing_layers, routing_layers.index(name) if name in routing_layers else 0, name)):
        names = {name for name, _, _ in pins.get(layer, [])}
        covered = die_area - lef_shapes.free_area(die, obstructions.get(layer, []))
        print("%-6s %5d %5d %6d %6.2f%%  %s" % (layer, len(pins.get(layer, [])), len(names), len(obstructions.get(layer, [])),
                                              100.0 * covered / die_area, net_summary(names)))

    # Size and origin against the DEF's die
    scale = units / def_units
    def_size = (int(round((def_die[2] - def_die[0]) * scale)), int(round((def_die[3] - def_die[1]) * scale)))
    report.check(macro["size"] == def_size and macro["origin"] == (0, 0) and def_die[:2] == (0, 0),
                 "size %s x %s at origin %s, the DEF's die %s x %s from (%s, %s)"
                 % (microns(macro["size"][0]), microns(macro["size"][1]), "%s %s" % tuple(microns(v) for v in macro["origin"]),
                    microns(def_size[0]), microns(def_size[1]), microns(def_die[0] * scale), microns(def_die[1] * scale)))

    # Same pins as the DEF
    missing = sorted(def_pins - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - def_pins)
    report.check(not missing and not extra, "%d pins, the DEF's %d%s%s" % (
        len(macro["pins"]), len(def_pins),
        ", missing " + " ".join(missing[:5]) if missing else "", ", not in the DEF " + " ".join(extra[:5]) if extra else ""))

    # Supply pins free of obstructions on their own layer
    supply = [(layer, name, rect) for layer, shapes in pins.items() for name, use, rect in shapes if use in ("POWER", "GROUND")]
    blocked = [(layer, name, rect) for layer, name, rect in supply
               if any(lef_shapes.overlaps(rect, other) for other in obstructions.get(layer, []))]
    report.check(bool(supply) and not blocked, "%d supply pin shapes, %d under an obstruction on their own layer%s" % (
        len(supply), len(blocked), " (first %s on %s)" % (blocked[0][1], blocked[0][0]) if blocked else ""))

    # Signal pins free of obstructions and on a die edge
    signal = [(layer, name, rect) for layer, shapes in pins.items() for name, use, rect in shapes if use not in ("POWER", "GROUND")]
    covered = [(layer, name) for layer, name, rect in signal
               if any(lef_shapes.overlaps(rect, other) for other in obstructions.get(layer, []))]
    inside = [(layer, name) for layer, name, rect in signal
              if not (rect[0] == die[0] or rect[1] == die[1] or rect[2] == die[2] or rect[3] == die[3])]
    report.check(bool(signal) and not covered, "%d signal pin shapes, %d covered by an obstruction on their own layer%s" % (
        len(signal), len(covered), " (%s)" % ", ".join("%s on %s" % (name, layer) for layer, name in covered[:4]) if covered else ""))
    report.check(bool(signal) and not inside, "%d signal pin shapes, %d away from the die edges%s" % (
        len(signal), len(inside), " (%s)" % ", ".join("%s on %s" % (name, layer) for layer, name in inside[:4]) if inside else ""))

    # Every routing layer below the supply pins blocked, but for each signal
    # pin and its layer's spacing around it
    top_supply = max((routing_layers.index(layer) for layer, _, _ in supply if layer in routing_layers), default=len(routing_layers))
    for layer in routing_layers[:top_supply]:
        clearance = int(round(clearances[layer] * units))
        holes = [lef_shapes.bloat(rect, clearance, die) for name, use, rect in pins.get(layer, []) if use not in ("POWER", "GROUND")]
        open_area = lef_shapes.free_area(die, obstructions.get(layer, []) + holes)
        hole_area = lef_shapes.free_area(die, obstructions.get(layer, [])) - open_area
        report.check(open_area == 0, "%s blocked over the die, %.3f um2 open at %d pins, %.3f um2 open elsewhere"
                     % (layer, hole_area / units ** 2, len(holes), open_area / units ** 2))

    if report.failed:
        print("%d checks failed" % report.failed)
        return 1
    print("abstract check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
