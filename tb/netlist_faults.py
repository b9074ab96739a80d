#!/usr/bin/env python3
# ----------------------------------------------------------------------
# netlist_faults.py   Netlist copies with one scan or reset fault
# ----------------------------------------------------------------------

import argparse
import re
import sys

from scan_chains import Netlist, read_directions


def reconnect(netlist, name, pin, net):
    """The netlist text with one pin of one instance moved to another net."""
    _, pins, (start, end) = netlist.instances[name]
    connections = netlist.text[start:end]
    pattern = re.compile(r"(\." + pin + r"\(\s*)(\\\S+\s|[^()\s]*)(\s*\))")
    changed, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), connections)
    if count != 1:
        raise ValueError(f"{name}: pin {pin} found {count} times")
    print(f"netlist_faults: {name} pin {pin} moved from {pins[pin]} to {net}")
    return netlist.text[:start] + changed + netlist.text[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?", net) else "\\" + net + " "


def output_flop(netlist, port):
    """The flop behind an output port, past buffers and inverters."""
    net = port
    while True:
        net = netlist.source(net)
        name, _ = netlist.driver[net]
        master, pins, _ = netlist.instances[name]
        if master.startswith("SDFH"):
            return name, pins
        if not master.startswith(("BUF", "INV")):
            raise ValueError(f"{port}: {master} {name} before any flop")
        net = pins["A"]


def main():
    parser = argparse.ArgumentParser(description="Write a netlist copy with one fault")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, nargs="+", help="cell and macro models, for pin directions")
    parser.add_argument("--output", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--tie-scan-input", type=int, metavar="CHAIN",
                       help="tie the scan input of the middle flop of CHAIN low")
    fault.add_argument("--hold-output", metavar="PORT",
                       help="feed the flop behind PORT from its own output, so that no reset reaches it")
    args = parser.parse_args()

    outputs = {}
    for path in args.cells:
        outputs.update(read_directions(path))
    netlist = Netlist(args.netlist, outputs)

    if args.tie_scan_input is not None:
        flops, _ = netlist.trace_chain(args.tie_scan_input)
        text = reconnect(netlist, flops[len(flops) // 2], "SI", "1'b0")
    else:
        name, pins = output_flop(netlist, args.hold_output)
        text = reconnect(netlist, name, "D", escaped(pins["QN"]))

    with open(args.output, "w") as out:
        out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
