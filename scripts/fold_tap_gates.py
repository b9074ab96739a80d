#!/usr/bin/env python3
# ----------------------------------------------------------------------
# fold_tap_gates.py   Netlist copy with the tree's tap gates as buffers
# ----------------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^)\s]+)\s*\)")
TAP_COPY = re.compile(r"_c\d+_r\d+$")
GATE_CELL = re.compile(r"^ICGx\d+_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")


def net_name(text):
    return text.strip().lstrip("\\")


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        found = PIN.findall(match.group(3))
        pins = {pin: net_name(net) for pin, net in found}
        pins["raw"] = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in found}
        instances.append((match.group(1), net_name(match.group(2)), pins, match))
    return instances


# Net and polarity that a net comes from through buffers and inverters
def source_of(net, drivers):
    inverted = False
    for _ in range(256):
        driver = drivers.get(net)
        if driver is None:
            return net, inverted
        cell, pins = driver
        if BUFFER_CELL.match(cell):
            net = pins["A"]
        elif INVERTER_CELL.match(cell):
            net = pins["A"]
            inverted = not inverted
        else:
            return net, inverted
    raise SystemExit("fold_tap_gates: buffer loop at %s" % net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--swap-first", action="store_true",
                        help="fault run: the first tap copy takes another unit's enable")
    parser.add_argument("--expect-fail", action="store_true")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = read_instances(text)

    drivers = {}
    for cell, name, pins, _ in instances:
        if "Y" in pins:
            drivers[pins["Y"]] = (cell, pins)

    gates = {name: (cell, pins) for cell, name, pins, _ in instances if GATE_CELL.match(cell)}
    faults = []

    if args.swap_first:
        copies = sorted(name for name in gates if TAP_COPY.search(name) and not name.startswith("htree_free_gate"))
        others = sorted(name for name in gates if not TAP_COPY.search(name) and not name.startswith("htree_free_gate"))
        if not copies:
            print("FAIL no tap copy to swap")
            return 1
        victim = copies[0]
        donor = next((name for name in others if name != TAP_COPY.sub("", victim)), None)
        if donor is None:
            print("FAIL no other unit gate to take an enable from")
            return 1
        gates[victim][1]["ENA"] = gates[donor][1]["ENA"]
        print("fault: %s takes the enable of %s" % (victim, donor))

    # A tap copy must see its unit gate's enable, test enable and clock
    # through buffers alone, and an always-enabled gate must see the scan
    # enable's inverse and the scan enable, so that with scan_en held at 0
    # each folded buffer passes exactly what its gate passed
    sources = {}
    for name, (cell, pins) in sorted(gates.items()):
        for pin in ("ENA", "SE", "CLK", "GCLK"):
            if pin not in pins:
                faults.append("%s has no %s connection" % (name, pin))
        if any(pin not in pins for pin in ("ENA", "SE", "CLK", "GCLK")):
            continue
        clock = source_of(pins["CLK"], drivers)
        if name.startswith("htree_free_gate"):
            if clock != (args.clock, False):
                faults.append("%s is clocked from %s, not %s" % (name, clock[0], args.clock))
            if source_of(pins["ENA"], drivers) != (args.scan_enable, True):
                faults.append("%s: enable is not the inverse of %s" % (name, args.scan_enable))
            if source_of(pins["SE"], drivers) != (args.scan_enable, False):
                faults.append("%s: test enable is not %s" % (name, args.scan_enable))
            sources[name] = pins["raw"]["CLK"]
        elif TAP_COPY.search(name):
            own = TAP_COPY.sub("", name)
            if own not in gates:
                faults.append("%s has no unit gate %s" % (name, own))
                continue
            own_pins = gates[own][1]
            for pin in ("ENA", "SE"):
                if source_of(pins[pin], drivers) != source_of(own_pins[pin], drivers):
                    faults.append("%s: %s differs from the unit gate's" % (name, pin))
            if clock != (args.clock, False):
                faults.append("%s is clocked from %s, not %s" % (name, clock[0], args.clock))
            if source_of(own_pins["CLK"], drivers) != (args.clock, False):
                faults.append("%s is clocked from another net than %s" % (own, args.clock))
            sources[name] = own_pins["raw"]["GCLK"]

    free = sum(1 for name in sources if name.startswith("htree_free_gate"))
    copies = len(sources) - free
    if not sources:
        faults.append("no tap gates in %s" % args.netlist)

    if faults:
        for fault in faults:
            print("FAIL " + fault)
        if args.expect_fail:
            print("the tap gate check failed on the faulty netlist, as it must")
            return 0
        return 1
    if args.expect_fail:
        print("FAIL the tap gate check passed a faulty netlist")
        return 1

    # Each always-enabled gate becomes a buffer from its tap clock, and each
    # copy a buffer from its unit gate's gated clock
    pieces = []
    last = 0
    for cell, name, pins, match in instances:
        if name in sources:
            pieces.append(text[last:match.start()])
            pieces.append(" %s %s_folded (.A(%s), .Y(%s));\n"
                          % (args.buffer, re.sub(r"\W", "_", name), sources[name], pins["raw"]["GCLK"]))
            last = match.end()
    pieces.append(text[last:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))
    print("fold_tap_gates: %d always-enabled gates and %d gate copies checked and folded into buffers"
          % (free, copies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
