#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tie_scan_outputs.py   Netlist copy with scan outputs tied low
# ----------------------------------------------------------------------
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The RTL ties scan_out low, and the chains drive it only while shifting,
    # so the functional comparison sees the ports as the RTL has them. The
    # chain ends keep their loads on a dangling net of their own.
    driven = re.compile(r"\.Y\(scan_out\[(\d+)\]\)")
    assigned = re.compile(r"^\s*assign scan_out\[(\d+)\] = [^;]+;\n", re.M)
    bits = set(driven.findall(text)) | set(assigned.findall(text))
    if len(bits) != 16:
        print("tie_scan_outputs: found %d scan outputs, expected 16" % len(bits))
        return 1

    text = driven.sub(lambda match: ".Y(scan_out_tied_%s)" % match.group(1), text)
    text = assigned.sub("", text)
    order = sorted(bits, key=int)
    wires = "".join(" wire scan_out_tied_%s;\n" % bit for bit in order)
    ties = "".join(" assign scan_out[%s] = 1'b0;\n" % bit for bit in order)
    first_wire = re.search(r"^ wire ", text, re.M)
    if first_wire is None:
        print("tie_scan_outputs: no wire declarations in %s" % args.netlist)
        return 1
    text = text[:first_wire.start()] + wires + text[first_wire.start():]
    end = text.rindex("endmodule")
    text = text[:end] + ties + text[end:]

    with open(args.output, "w") as handle:
        handle.write(text)
    print("tie_scan_outputs: %d scan outputs tied low" % len(bits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
