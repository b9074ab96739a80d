#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py   Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

import argparse
import re
import sys

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

ASPECT_RATIO = 1.6
START_UTILIZATION = 0.63
UTILIZATION_TOLERANCE = 0.015
PLACED_UTILIZATION_MAX = 0.80
CORE_CHAINS = 15
PORT_CHAIN = 15
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYER = "M9"
CORNER_SHARE = 0.05
SCAN_ENABLE_FANOUT = 64
SCAN_BAND_ROWS = 10
SPARE_PREFIX = "spare_"
SPARE_REACH_MAX = 30.0

SRAM_INPUT = "fakeram7_64x21"
SRAM_BIN = "fakeram7_64x28"
SRAM_RESULT = "fakeram7_128x64"


# ----------------------------------------------------------------------
# Reading LEF, DEF and the flow's settings
# ----------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    outputs = {}
    inputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
                inputs[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
            elif macro and pin and words[:2] == ["DIRECTION", "INPUT"]:
                inputs[macro].add(pin)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs, inputs


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        for words in statements(section(text, "COMPONENTS")):
            if words[0] != "-":
                continue
            name, master = unescape(words[1]), words[2]
            place = None
            orient = None
            status = "UNPLACED"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    place = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                    orient = words[index + 5]
            self.components[name] = {"master": master, "place": place, "orient": orient, "status": status}
        self.pins = {}
        for words in statements(section(text, "PINS")):
            if words[0] != "-":
                continue
            pin = {"name": unescape(words[1]), "layers": [], "place": None, "use": "SIGNAL"}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].append(words[index + 1])
                elif word in ("PLACED", "FIXED"):
                    pin["place"] = (int(words[index + 2]) / self.units, int(words[index + 3]) / self.units)
                elif word == "USE":
                    pin["use"] = words[index + 1]
            self.pins[pin["name"]] = pin
        self.nets = {}
        for words in statements(section(text, "NETS")):
            if words[0] != "-":
                continue
            terms = []
            layers = set()
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((unescape(words[index + 1]), unescape(words[index + 2])))
                index += 4
            for at in range(index, len(words) - 1):
                if words[at] in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layers.add(words[at + 1])
            self.nets[unescape(words[1])] = {"terms": terms, "layers": layers}
        self.blockages = []
        for words in statements(section(text, "BLOCKAGES")):
            # A partial blockage caps density and keeps nothing out
            if "PLACEMENT" in words and "RECT" in words and "PARTIAL" not in words:
                at = words.index("RECT")
                box = [int(words[at + offset]) / self.units for offset in (2, 3, 6, 7)]
                self.blockages.append(box)


# Files are read in the order given, and a later setting overrides an
# earlier one, as in the flow, where a layout's own settings follow the base
def read_tcl_settings(paths):
    values = {}
    text = "\n".join(open(path).read() for path in paths)
    for match in re.finditer(r"^set (\w+)\s+(\S+)\s*$", text, re.M):
        values[match.group(1)] = match.group(2)
    spares = re.findall(r"^set spare_cells \{(.*?)\}", text, re.S | re.M)
    if spares:
        words = spares[-1].split()
        values["spare_cells"] = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    regions = re.findall(r"^set regions \{(.*?)\}", text, re.S | re.M)
    if regions:
        words = regions[-1].split()
        values["regions"] = {words[i]: (float(words[i + 1]), float(words[i + 2])) for i in range(0, len(words), 3)}
    spans = re.findall(r"^set port_pins_span \{(\S+) (\S+)\}", text, re.M)
    if spans:
        values["port_pins_span"] = (float(spans[-1][0]), float(spans[-1][1]))
    return values


# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, good, what):
        print("%-4s %s" % ("ok" if good else "FAIL", what))
        if not good:
            self.failures.append(what)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(layout):
    west = min(row[0] for row in layout.rows)
    east = max(row[2] for row in layout.rows)
    south = min(row[1] for row in layout.rows)
    north = max(row[1] for row in layout.rows) + 0.27
    return west, south, east, north


def check_outline(report, layout, core, margin, settings):
    width = core[2] - core[0]
    height = core[3] - core[1]
    ratio = float(settings.get("aspect_ratio", ASPECT_RATIO))
    report.check(abs(width / height - ratio) < 0.01 * ratio,
                 "outline %.2f x %.2f um, aspect %.3f (target %.1f, wide east-west)" % (width, height, width / height, ratio))
    report.check(abs(core[0] - margin) < 0.01 and abs(layout.die[2] - core[2] - margin) < 0.01,
                 "core %.2f um inside the die on every side" % margin)
    # The layout's own outline setting; 0 sizes the core from the netlist
    set_width = float(settings.get("core_width", 0))
    set_height = float(settings.get("core_height", 0))
    if set_width and set_height:
        die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
        report.check(abs(width - set_width) < 0.01 and abs(height - set_height) < 0.01,
                     "core %.3f x %.3f um as set (%.3f x %.3f), die area %.1f um2"
                     % (width, height, set_width, set_height, die_area))


# Fill and decap are room, not cells
def cell_area(layout, sizes, macros):
    area = 0.0
    for component in layout.components.values():
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    return area


def check_utilization(report, start, placed, sizes, core, target=START_UTILIZATION):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if start is not None:
        util = cell_area(start, sizes, None) / core_area
        report.check(abs(util - target) <= UTILIZATION_TOLERANCE,
                     "starting utilization %.1f%% with scan flops, taps and macros (target %.0f%%)" % (100 * util, 100 * target))
    util = cell_area(placed, sizes, None) / core_area
    report.check(util <= PLACED_UTILIZATION_MAX, "placed utilization %.1f%% (at most %.0f%%)" % (100 * util, 100 * PLACED_UTILIZATION_MAX))


def region_span(settings, core, name):
    share = settings["regions"][name]
    width = core[2] - core[0]
    return core[0] + share[0] * width, core[0] + share[1] * width


def band_span(core, band, bands=4):
    height = (core[3] - core[1]) / bands
    north = core[3] - band * height
    return north - height, north


def check_macros(report, layout, sizes, settings, core, pin_halo):
    macros = {name: item for name, item in layout.components.items() if item["master"].startswith("fakeram7_")}
    counts = {}
    for item in macros.values():
        counts[item["master"]] = counts.get(item["master"], 0) + 1
    report.check(counts.get(SRAM_INPUT, 0) == 4 and counts.get(SRAM_BIN, 0) == 8 and counts.get(SRAM_RESULT, 0) == 2,
                 "SRAMs: %d input, %d bin, %d result (4, 8, 2)" % (counts.get(SRAM_INPUT, 0), counts.get(SRAM_BIN, 0), counts.get(SRAM_RESULT, 0)))
    west_column = region_span(settings, core, "west")
    bin_column = region_span(settings, core, "bins")
    east_column = region_span(settings, core, "east")
    for name, item in sorted(macros.items()):
        box = box_of(item, sizes)
        placed = item["status"] in ("FIXED", "FIRM")
        if item["master"] == SRAM_INPUT:
            good = placed and item["orient"] == "FN" and abs(box[0] - core[0]) < 0.01 and box[2] <= west_column[1] + 0.01
            what = "west column, flush west, pins east (FN)"
        elif item["master"] == SRAM_BIN:
            middle = (box[0] + box[2]) / 2
            good = placed and item["orient"] == "FN" and bin_column[0] <= middle <= bin_column[1] \
                and box[2] + pin_halo <= bin_column[1] + 0.01
            what = "bin column with its pin strip, pins east (FN)"
        else:
            good = placed and item["orient"] == "N" and abs(box[2] - core[2]) < 0.01 and box[0] >= east_column[0] - 0.01
            what = "east column, flush east, pins west (N)"
        report.check(good, "%s %s at (%.2f, %.2f) %s: %s" % (item["master"], name, box[0], box[1], item["orient"], what))
    return macros


def check_keepouts(report, layout, sizes, macros, halo, pin_halo):
    boxes = []
    for name, item in macros.items():
        box = box_of(item, sizes)
        boxes.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
        if item["orient"] == "FN":
            strip = (box[2], box[1], box[2] + pin_halo, box[3])
        else:
            strip = (box[0] - pin_halo, box[1], box[0], box[3])
        covered = any(b[0] <= strip[0] + 0.01 and b[2] >= strip[2] - 0.01 and b[1] <= strip[1] + 0.01 and b[3] >= strip[3] - 0.01
                      for b in layout.blockages)
        report.check(covered, "%s: placement blockage over the %.2f um strip at its pins" % (name, pin_halo))
    intruders = []
    for name, item in layout.components.items():
        if item["master"].startswith("fakeram7_") or item["place"] is None:
            continue
        box = box_of(item, sizes)
        for macro, keepout in boxes:
            if overlaps(box, keepout):
                intruders.append("%s in %s" % (name, macro))
    report.check(not intruders, "no cell within %.2f um of an SRAM%s" % (halo, (": " + ", ".join(intruders[:5])) if intruders else ""))


def pin_edge(pin, die):
    x, y = pin["place"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def check_pins(report, layout, settings, core):
    wrong = []
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            wrong.append("%s unplaced" % name)
            continue
        edge = pin_edge(pin, layout.die)
        x, y = pin["place"]
        if name.startswith("tap_"):
            good = edge == "west"
            if name.startswith("tap_data["):
                south, north = band_span(core, bit_of(name) // 20)
                good = good and south <= y <= north
        elif name.startswith("res_"):
            good = edge == "east"
        elif name.startswith("reg_"):
            start, end = settings["port_pins_span"]
            width = core[2] - core[0]
            good = edge == "north" and core[0] + start * width - 0.5 <= x <= core[0] + end * width + 0.5
        elif name.startswith("scan_"):
            good = edge == "south"
            chain = bit_of(name)
            if chain is not None:
                share = (core[2] - core[0]) / (CORE_CHAINS + 1)
                good = good and core[0] + chain * share <= x <= core[0] + (chain + 1) * share
        elif name in ("clk", "rst_n"):
            good = edge == "south" and x - core[0] <= CORNER_SHARE * (core[2] - core[0])
        else:
            good = True
        if not good:
            wrong.append("%s on the %s edge at (%.2f, %.2f)" % (name, edge, x, y))
    report.check(not wrong, "pin sides: tap west by band, result east, register port north above the Jones region, "
                 "scan south in chain order, clk and rst_n at the southwest corner%s" % ((": " + "; ".join(wrong[:6])) if wrong else ""))


def check_layers(report, layout, settings):
    signal_top = int(settings.get("max_signal_layer", "M0")[1:])
    report.check(settings.get("signal_layers") == "M2-M7" and signal_top == TOP_SIGNAL_LAYER,
                 "flow settings route signals on %s" % settings.get("signal_layers"))
    high = [name for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
            and any(int(layer[1:]) > TOP_SIGNAL_LAYER for layer in pin["layers"])]
    report.check(not high, "signal pins on M%d or below%s" % (TOP_SIGNAL_LAYER, (": " + ", ".join(high[:5])) if high else ""))
    supply = [pin for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")]
    report.check(len(supply) >= 2 and all(set(pin["layers"]) == {SUPPLY_PIN_LAYER} for pin in supply),
                 "supply pins are %s straps" % SUPPLY_PIN_LAYER)
    routed = sorted({layer for net in layout.nets.values() for layer in net["layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER})
    report.check(not routed, "no signal wire above M%d%s" % (TOP_SIGNAL_LAYER, (": " + ", ".join(routed)) if routed else ""))


def check_scan(report, layout, outputs, band):
    driver = {}
    readers = {}
    for net, item in layout.nets.items():
        for inst, pin in item["terms"]:
            if inst == "PIN":
                continue
            master = layout.components[inst]["master"]
            if pin in outputs.get(master, ()):
                driver[net] = (inst, pin)
            readers.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, item in layout.nets.items():
        for term in item["terms"]:
            net_of[term] = net
    port_net = {}
    for net, item in layout.nets.items():
        for inst, pin in item["terms"]:
            if inst == "PIN":
                port_net[pin] = net

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for name, pin in layout.nets[net]["terms"]:
                if name == "PIN":
                    return pin
            if net not in driver:
                return None
            source, _ = driver[net]
            master = layout.components[source]["master"]
            net = net_of.get((source, "CLK")) if master.startswith("ICG") else net_of.get((source, "A"))
        return None

    # The next scan input behind a net, through buffers and inverter pairs
    # that repair put in; a scan input behind an odd count of inverters
    # takes the inverse of the chain's data and is not followed
    def scan_readers(net):
        found = []
        pending = [(net, False)]
        while pending:
            current, odd = pending.pop()
            for inst, pin in readers.get(current, []):
                master = layout.components[inst]["master"]
                if pin == "SI" and not odd:
                    found.append(inst)
                elif pin == "SI":
                    found.append(None)
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((net_of.get((inst, "Y")), odd))
                elif master.startswith("INV") and pin == "A":
                    pending.append((net_of.get((inst, "Y")), not odd))
        return found

    def ends_at(net, port):
        pending = [(net, False)]
        while pending:
            current, odd = pending.pop()
            if current is None:
                continue
            if ("PIN", port) in layout.nets[current]["terms"] and not odd:
                return True
            for inst, pin in readers.get(current, []):
                master = layout.components[inst]["master"]
                if master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((net_of.get((inst, "Y")), odd))
                elif master.startswith("INV") and pin == "A":
                    pending.append((net_of.get((inst, "Y")), not odd))
        return False

    flops = {name for name, item in layout.components.items()
             if item["master"].startswith("SDFH") and not name.startswith(SPARE_PREFIX)}
    plain = [name for name, item in layout.components.items() if item["master"].startswith(("DFFHQN", "DFFHQx"))]
    report.check(not plain, "every flop is a scan flop (%d left plain)" % len(plain))

    # Scan enable: every scan flop behind a tree of buffers, no net
    # overloaded. Timing repair may rebuild a branch as a pair of
    # inverters, so inverters are followed too, and a flop reached through
    # an odd count of them sees the enable inverted.
    reached = set()
    inverted = set()
    widest = 0
    pending = [(port_net.get("scan_en"), False)]
    while pending:
        net, odd = pending.pop()
        if net is None:
            continue
        loads = readers.get(net, [])
        widest = max(widest, len(loads))
        for inst, pin in loads:
            master = layout.components[inst]["master"]
            if master.startswith("SDFH") and pin == "SE":
                (inverted if odd else reached).add(inst)
            elif master.startswith(("BUF", "HB")) and pin == "A":
                pending.append((net_of.get((inst, "Y")), odd))
            elif master.startswith("INV") and pin == "A":
                pending.append((net_of.get((inst, "Y")), not odd))
    report.check(reached == flops and not inverted and widest <= SCAN_ENABLE_FANOUT,
                 "scan_en reaches %d of %d scan flops through buffers and inverter pairs, %d inverted, "
                 "at most %d loads a net (limit %d)"
                 % (len(reached & flops), len(flops), len(inverted), widest, SCAN_ENABLE_FANOUT))

    chains = {}
    seen = set()
    for number in range(CORE_CHAINS + 1):
        net = port_net.get("scan_in[%d]" % number)
        chain = []
        while net is not None:
            step = scan_readers(net)
            if len(step) != 1 or step[0] is None:
                break
            inst = step[0]
            if inst in seen:
                break
            seen.add(inst)
            chain.append(inst)
            net = net_of.get((inst, "QN"))
        ends = net is not None and ends_at(net, "scan_out[%d]" % number)
        chains[number] = chain
        report.check(ends and chain, "chain %d: %d flops from scan_in[%d] to scan_out[%d]" % (number, len(chain), number, number))
    report.check(seen == flops, "every scan flop in exactly one chain (%d of %d)" % (len(seen & flops), len(flops)))
    core_sizes = [len(chains[number]) for number in range(CORE_CHAINS)]
    report.check(core_sizes and max(core_sizes) - min(core_sizes) <= 1,
                 "chains 0 to %d balanced within one flop (%d to %d)" % (CORE_CHAINS - 1, min(core_sizes), max(core_sizes)))
    for number, chain in chains.items():
        roots = {clock_root(inst) for inst in chain}
        expected = "reg_clk" if number == PORT_CHAIN else "clk"
        report.check(roots == {expected}, "chain %d clocked by %s alone (%s)" % (number, expected, ", ".join(sorted(str(root) for root in roots))))
        if chain:
            report.check("meta_q" not in chain[-1], "chain %d does not end on a synchronizer's first stage (%s)" % (number, chain[-1]))

    # Stitched by location, neighbours in a chain lie within a band of the
    # snake on average
    for number, chain in chains.items():
        places = [layout.components[inst]["place"] for inst in chain]
        if len(places) < 2 or None in places:
            report.check(False, "chain %d: hops between placed flops" % number)
            continue
        hops = [abs(x - last_x) + abs(y - last_y) for (last_x, last_y), (x, y) in zip(places, places[1:])]
        mean = sum(hops) / len(hops)
        report.check(mean <= band, "chain %d: mean hop %.2f um, longest %.1f um, %.0f um in all (mean at most %.2f um)"
                     % (number, mean, max(hops), sum(hops), band))


def read_eco_edits(path):
    """Spare cells that an ECO took, and pins that it tied to a spare group's tie-low net"""
    used, ties = set(), set()
    if not path:
        return used, ties
    with open(path) as edits:
        next(edits)
        for line in edits:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "spare":
                used.add(fields[1])
            elif fields[0] == "pin" and fields[3].startswith(SPARE_PREFIX) and fields[3].endswith("_low"):
                ties.add(fields[1])
    return used, ties


def check_spares(report, layout, outputs, inputs, settings, eco_used=(), eco_ties=()):
    kinds = settings.get("spare_cells")
    expected_groups = int(settings.get("spare_groups", 0))
    if not kinds or not expected_groups:
        report.check(False, "spare cell settings (spare_groups, spare_cells) read")
        return
    pattern = re.compile(r"%s([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)$" % SPARE_PREFIX)
    groups = {}
    misnamed = []
    for name, item in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = pattern.match(name)
        if not match or match.group(3) not in kinds or kinds[match.group(3)][0] != item["master"]:
            misnamed.append(name)
            continue
        groups.setdefault((match.group(1), match.group(2)), []).append((name, match.group(3)))
    report.check(not misnamed, "spare cells named spare_<region>_<group>_<kind>_<index> with their kind's cell%s"
                 % ((": " + ", ".join(misnamed[:5])) if misnamed else ""))

    # Every group complete
    short = [region + "_" + group for (region, group), cells in groups.items()
             if sorted(kind for _, kind in cells) != sorted(kind for kind, (_, count) in kinds.items() for _ in range(count))]
    report.check(len(groups) == expected_groups and not short,
                 "%d spare groups of %d cells (%d expected)%s" % (len(groups), sum(count for _, count in kinds.values()),
                                                                  expected_groups, (": incomplete " + ", ".join(short[:5])) if short else ""))

    # Inputs on the group's tie-low cell, clocks on the clock port, outputs open
    net_of = {}
    terms_of = {}
    driver = {}
    for net, item in layout.nets.items():
        for term in item["terms"]:
            net_of[term] = net
            if term[0].startswith(SPARE_PREFIX):
                terms_of.setdefault(term[0], []).append(term)
            if term[0] != "PIN" and term[1] in outputs.get(layout.components[term[0]]["master"], ()):
                driver[net] = term

    # Clock port behind the tree's buffers and gates
    def clock_port(net):
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for name, pin in layout.nets[net]["terms"] if name == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source = driver[net][0]
            net = net_of.get((source, "CLK" if layout.components[source]["master"].startswith("ICG") else "A"))
        return None

    wrong = []
    for (region, group), cells in groups.items():
        low = [name for name, kind in cells if kind == "low"]
        low_net = net_of.get((low[0], "L")) if low else None
        for name, kind in cells:
            master = layout.components[name]["master"]
            for term in terms_of.get(name, []):
                net = net_of[term]
                pin = term[1]
                if pin in outputs.get(master, ()):
                    loads = [t for t in layout.nets[net]["terms"] if t != term]
                    good = bool(loads) if name in eco_used else not loads
                    if kind == "low":
                        good = all(t[0].startswith("%s%s_%s_" % (SPARE_PREFIX, region, group))
                                   or "%s/%s" % t in eco_ties for t in loads)
                elif pin == "CLK":
                    good = clock_port(net) == "clk"
                elif name in eco_used:
                    good = net != low_net and net in driver
                else:
                    good = net == low_net
                if not good:
                    wrong.append("%s/%s" % (name, pin))
        for name, kind in cells:
            connected = {pin for _, pin in terms_of.get(name, [])}
            for pin in sorted(inputs.get(layout.components[name]["master"], set()) - connected):
                wrong.append("%s/%s open" % (name, pin))
    taken = [name for name in sorted(eco_used) if name not in {n for cells in groups.values() for n, _ in cells}]
    wrong.extend("%s not a spare cell" % name for name in taken)
    report.check(not wrong, "spare inputs on their group's tie-low cell, flop clocks from clk, outputs open%s%s"
                 % ((", but the %d cells that the ECO took, with driven inputs and loaded outputs, and %d pins tied by it"
                     % (len(eco_used), len(eco_ties))) if eco_used or eco_ties else "",
                    (": " + ", ".join(wrong[:5])) if wrong else ""))

    # Spread over the regions, in reach of the logic
    per_region = {}
    for region, _ in groups:
        per_region[region] = per_region.get(region, 0) + 1
    missing = [region for region in settings["regions"] if region not in per_region]
    report.check(not missing, "spare groups in every region (%s)" % ", ".join(
        "%s %d" % (region, per_region.get(region, 0)) for region in settings["regions"]))
    centres = []
    for cells in groups.values():
        places = [layout.components[name]["place"] for name, _ in cells if layout.components[name]["place"]]
        if places:
            centres.append((sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)))
    reach = []
    for name, item in layout.components.items():
        if item["master"].startswith("SDFH") and not name.startswith(SPARE_PREFIX) and item["place"] and centres:
            x, y = item["place"]
            reach.append(min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres))
    reach.sort()
    report.check(bool(reach) and reach[-1] <= SPARE_REACH_MAX,
                 "every flop within %.0f um of a spare group (median %.1f um, 95%% %.1f um, farthest %.1f um)"
                 % (SPARE_REACH_MAX, reach[len(reach) // 2] if reach else 0, reach[int(0.95 * len(reach))] if reach else 0,
                    reach[-1] if reach else 0))


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--start", help="floorplan DEF of the first stage, for the starting utilization")
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco-edits", help="edit table of a metal-only ECO: the spare cells that it took and the pins that it tied")
    args = parser.parse_args()

    sizes, outputs, inputs = read_lef(args.lef)
    settings = read_tcl_settings(args.settings)
    layout = Layout(args.placed)
    start = Layout(args.start) if args.start else None

    report = Report()
    core = core_box(layout)
    margin = float(settings["core_margin"])
    check_outline(report, layout, core, margin, settings)
    check_utilization(report, start, layout, sizes, core, float(settings.get("target_util", START_UTILIZATION)))
    macros = check_macros(report, layout, sizes, settings, core, float(settings["macro_pin_halo"]))
    check_keepouts(report, layout, sizes, macros, float(settings["macro_halo"]), float(settings["macro_pin_halo"]))
    check_pins(report, layout, settings, core)
    check_layers(report, layout, settings)
    check_scan(report, layout, outputs, SCAN_BAND_ROWS * float(settings["row_height"]))
    check_spares(report, layout, outputs, inputs, settings, *read_eco_edits(args.eco_edits))

    failed = bool(report.failures)
    print("%d checks failed" % len(report.failures) if failed else "floorplan check passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
