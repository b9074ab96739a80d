#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py   Scan chain lengths and inversion from a netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic"}


def plain(name):
    """Instance and net names without Verilog or Tcl escapes."""
    return name.lstrip("\\").replace("\\", "").strip()


def read_directions(path):
    """Output pins of every cell model, in either port style."""
    outputs = {}
    with open(path) as text:
        for match in MODULE.finditer(text.read()):
            names = set()
            for declaration in OUTPUT.findall(match.group(2)):
                names.update(name.strip() for name in declaration.split(","))
            outputs[match.group(1)] = names - KEYWORDS
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        with open(path) as text:
            self.text = text.read()
        self.instances = {}
        self.driver = {}
        for match in INSTANCE.finditer(self.text):
            master, name = match.group(1), plain(match.group(2))
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[name] = (master, pins, match.span(3))
            for pin in outputs.get(master, ()):
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
        self.alias = {plain(target): plain(source) for target, source in ASSIGN.findall(self.text)}

    def source(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def trace_chain(self, chain):
        """Flops from scan_in to scan_out, and the inversions on the way."""
        net = f"scan_out[{chain}]"
        flops = []
        inversions = 0
        steps = 0
        while net != f"scan_in[{chain}]":
            net = self.source(net)
            if net == f"scan_in[{chain}]":
                break
            if net not in self.driver:
                raise ValueError(f"chain {chain}: net {net} has no driver and is not scan_in[{chain}]")
            name, pin = self.driver[net]
            master, pins, _ = self.instances[name]
            if master.startswith("SDFH") and pin == "QN":
                flops.append(name)
                inversions += 1
                net = pins["SI"]
            elif master.startswith("INV"):
                inversions += 1
                net = pins["A"]
            elif master.startswith(("BUF", "HB")):
                net = pins["A"]
            else:
                raise ValueError(f"chain {chain}: {master} {name} on the scan path")
            steps += 1
            if steps > len(self.instances):
                raise ValueError(f"chain {chain}: the scan path loops")
        flops.reverse()
        return flops, inversions % 2

    def clock_root(self, net):
        """Clock port behind buffers, inverters and clock gates."""
        while net not in ("clk", "reg_clk"):
            net = self.source(net)
            if net in ("clk", "reg_clk"):
                break
            if net not in self.driver:
                return net
            name, _ = self.driver[net]
            master, pins, _ = self.instances[name]
            if master.startswith("ICG"):
                net = pins["CLK"]
            elif master.startswith(("BUF", "INV")):
                net = pins["A"]
            else:
                return f"{master} {name}"
        return net


def read_listing(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split("\t")
            if len(fields) >= 3 and fields[0].isdigit():
                chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2])))
    return {chain: [name for _, name in sorted(rows)] for chain, rows in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, nargs="+", help="cell and macro models, for pin directions")
    parser.add_argument("--listing", required=True, help="chain listing of the stitcher (chain, position, instance)")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", help="write the lengths, parities and clocks as simulator plusargs")
    args = parser.parse_args()

    outputs = {}
    for path in args.cells:
        outputs.update(read_directions(path))
    netlist = Netlist(args.netlist, outputs)
    listing = read_listing(args.listing)

    # Every chain against the stitcher's listing
    failures = 0
    plusargs = []
    print(f"{'chain':>5}  {'flops':>6}  {'parity':>6}  {'clock':<8}  listing")
    for chain in range(args.chains):
        try:
            flops, parity = netlist.trace_chain(chain)
        except ValueError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        if not flops:
            print(f"FAIL chain {chain}: no flops between scan_in[{chain}] and scan_out[{chain}]")
            failures += 1
            continue
        clocks = sorted({netlist.clock_root(netlist.instances[flop][1]["CLK"]) for flop in flops})
        expected = listing.get(chain, [])
        verdict = "same order"
        if flops != expected:
            pairs = zip(flops, expected)
            first = next((i for i, (a, b) in enumerate(pairs) if a != b), min(len(flops), len(expected)))
            verdict = f"FAIL differs from position {first} ({len(expected)} listed)"
        if len(clocks) != 1:
            verdict += f", FAIL clocks {' '.join(clocks)}"
        if "FAIL" in verdict:
            failures += 1
        print(f"{chain:>5}  {len(flops):>6}  {parity:>6}  {clocks[0]:<8}  {verdict}")
        plusargs.append(f"+length{chain}={len(flops)} +parity{chain}={parity} "
                        f"+port_clock{chain}={int(clocks[0] == 'reg_clk')}")

    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write("\n".join(plusargs) + "\n")
    print(f"scan chains: {args.chains - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
