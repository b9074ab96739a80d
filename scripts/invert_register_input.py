#!/usr/bin/env python3
# ----------------------------------------------------------------------
# invert_register_input.py   Netlist copy with one register input inverted
# ----------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--register", required=True, help="instance name of the flop, as in the netlist")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Instance header up to the closing parenthesis of its pin list
    name = re.escape(args.register)
    instance = re.compile(r"^ *\S+ \\?%s\s*\((.*?)\);" % name, re.M | re.S)
    found = list(instance.finditer(text))
    if len(found) != 1:
        print("invert_register_input: %d instances named %s" % (len(found), args.register))
        return 1
    match = found[0]
    pins = match.group(1)
    data = re.search(r"\.D\((\\\S+ |[^)\s]+)\s*\)", pins)
    if data is None:
        print("invert_register_input: %s has no D pin" % args.register)
        return 1
    net = data.group(1)

    pins = pins[:data.start()] + ".D(fault_inverted_d)" + pins[data.end():]
    start, end = match.span(1)
    text = text[:start] + pins + text[end:]

    first_wire = re.search(r"^ wire ", text, re.M)
    if first_wire is None:
        print("invert_register_input: no wire declarations in %s" % args.netlist)
        return 1
    text = text[:first_wire.start()] + " wire fault_inverted_d;\n" + text[first_wire.start():]
    inverter = " %s fault_inverter (.A(%s), .Y(fault_inverted_d));\n" % (args.inverter, net)
    end = text.rindex("endmodule")
    text = text[:end] + inverter + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("invert_register_input: D of %s now through an inverter from %s" % (args.register, net.strip()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
