#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flop_tau.py   Metastability time constant of the synchronizer flops
# ----------------------------------------------------------------------

import argparse
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import threading
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# ----------------------------------------------------------------------
# Kit and corner
# ----------------------------------------------------------------------

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "asap7"
MODEL_CARDS = KIT / "models/ngspice/7nm_SS.pm"
MODEL_LIBRARY = KIT / "models/osdi/bsimcmg.osdi"
SUPPLY = 0.63
TEMPERATURE = 100

FLOPS = [
    ("SDFHx1_ASAP7_75t_R", KIT / "netlist/asap7sc7p5t_28_R.sp", {"SE": "0", "SI": "0"}),
    ("DFFHQNx1_ASAP7_75t_L", KIT / "netlist/asap7sc7p5t_28_L.sp", {}),
    ("DFFHQNx1_ASAP7_75t_R", KIT / "netlist/asap7sc7p5t_28_R.sp", {}),
    ("DFFHQNx1_ASAP7_75t_SL", KIT / "netlist/asap7sc7p5t_28_SL.sp", {}),
    ("SDFHx1_ASAP7_75t_L", KIT / "netlist/asap7sc7p5t_28_L.sp", {"SE": "0", "SI": "0"}),
    ("SDFHx1_ASAP7_75t_SL", KIT / "netlist/asap7sc7p5t_28_SL.sp", {"SE": "0", "SI": "0"}),
]

EDGES = ("rise", "fall")

# ----------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------

# Ramps run rail to rail, so 25 ps here is 20 ps from 10% to 90%
CLOCK_RAMP = 25e-12
DATA_RAMP = 25e-12
LOAD = 1.5e-15

# The supply ramps up from zero because the operating point of the two
# latches does not converge
POWER_RAMP = 10e-12

# The first clock edge loads the old data value. The clock then stays
# high after the edge under test, past the half period of a 625 ps clock,
# so that the master latch alone sets the resolution time.
LOAD_EDGE = 50e-12
LOAD_EDGE_FALL = 150e-12
TEST_EDGE = 400e-12
TEST_CLOCK_MID = TEST_EDGE + CLOCK_RAMP / 2
STOP = TEST_CLOCK_MID + 500e-12
MAX_STEP = 1e-12
OPTIONS = "reltol=1e-4"

# ----------------------------------------------------------------------
# Search and fit
# ----------------------------------------------------------------------

EARLY_OFFSET = -200e-12
LATE_OFFSET = 100e-12
BISECTION_WIDTH = 1e-20
SWEEP_POINTS = 48
SWEEP_NEAREST = 1e-18
SWEEP_FARTHEST = 10e-12
SETTLED = 0.1
FIT_EXCESS = 20e-12
FIT_POINTS_MIN = 6

# Up to about 80 ps of extra delay the slope still climbs toward the
# latch's own time constant, so a second fit starts there
DEEP_EXCESS = 80e-12

# The slave latch's fit starts this long after the early falling edge
SLAVE_EXCESS = 30e-12


class SimulationError(Exception):
    pass


# ----------------------------------------------------------------------
# Cell netlist
# ----------------------------------------------------------------------

def extract_cell(cell, library, scratch):
    # Devices of the compiled BSIM-CMG model must start with N and take no width
    wanted = False
    lines = []
    with open(library) as source:
        for line in source:
            if line.lower().startswith(".subckt"):
                name = line.split()[1]
                wanted = name == cell or name.startswith("PM_" + cell + "%")
            if not wanted:
                continue
            # Coordinates and layers off, transistors renamed
            line = re.sub(r"\$\S+", "", line).rstrip()
            if line == "+":
                continue
            if re.match(r"M\w+\s", line):
                line = "N" + re.sub(r"\s[Ww]=\S+", "", line)
            lines.append(line)
            if line.lower().startswith(".ends"):
                wanted = False
    if not lines:
        raise SimulationError(f"{cell} not found in {library}")

    ports = next(line.split()[2:] for line in lines if line.lower().startswith(".subckt " + cell.lower()))
    path = scratch / (cell + ".sp")
    path.write_text("\n".join(lines) + "\n")
    return path, ports


# ----------------------------------------------------------------------
# Deck and run
# ----------------------------------------------------------------------

class Bench:
    def __init__(self, cell, netlist, ports, ties, edge, scratch, slots, clock_fall=None):
        self.clock_fall = clock_fall
        self.cell = cell
        self.netlist = netlist
        self.ports = ports
        self.ties = ties
        self.edge = edge
        self.scratch = scratch
        self.slots = slots
        self.count = 0
        self.lock = threading.Lock()

    def falling_edge(self):
        if self.clock_fall is None:
            return ""
        fall = TEST_CLOCK_MID + self.clock_fall - CLOCK_RAMP / 2
        return f"\n+ {fall:.6e} {SUPPLY} {fall + CLOCK_RAMP:.6e} 0"

    def deck(self, offset, name):
        old, new = (0.0, SUPPLY) if self.edge == "rise" else (SUPPLY, 0.0)
        data_start = TEST_CLOCK_MID + offset - DATA_RAMP / 2
        nodes = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn"}
        nodes.update(self.ties)
        connection = " ".join(nodes[port] for port in self.ports)
        return f"""* {self.cell} {self.edge} data, offset {offset:.6e}
.include {MODEL_CARDS}
.include {self.netlist}
.temp {TEMPERATURE}
.option {OPTIONS}

VDD vdd 0 PWL(0 0 {POWER_RAMP:.3e} {SUPPLY})
VCLK clk 0 PWL(0 0 {LOAD_EDGE:.6e} 0 {LOAD_EDGE + CLOCK_RAMP:.6e} {SUPPLY}
+ {LOAD_EDGE_FALL:.6e} {SUPPLY} {LOAD_EDGE_FALL + CLOCK_RAMP:.6e} 0
+ {TEST_EDGE:.6e} 0 {TEST_EDGE + CLOCK_RAMP:.6e} {SUPPLY}{self.falling_edge()})
VD d 0 PWL(0 {old} {data_start:.17e} {old} {data_start + DATA_RAMP:.17e} {new})
XFLOP {connection} {self.cell}
CLOAD qn 0 {LOAD:.3e}

.tran {MAX_STEP:.3e} {STOP:.6e} 0 {MAX_STEP:.3e}
.control
set wr_singlescale
run
wrdata {name}.txt v(qn)
quit
.endc
.end
"""

    def run(self, offset):
        """Clock-to-output delay and whether the output settled, or None
        where the flop kept its old value"""
        with self.lock:
            self.count += 1
            name = self.scratch / f"{self.cell}_{self.edge}_{self.count:03d}"
        Path(f"{name}.sp").write_text(self.deck(offset, name))

        # Simulation
        with self.slots:
            result = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=self.scratch,
                                    capture_output=True, text=True)
        log = result.stdout + result.stderr
        Path(f"{name}.log").write_text(log)
        trace = Path(f"{name}.txt")
        if result.returncode != 0 or not trace.exists() or re.search(r"^\s*error", log, re.I | re.M):
            raise SimulationError(f"ngspice failed on {name}.sp")

        samples = [tuple(map(float, line.split())) for line in trace.read_text().splitlines() if line.strip()]
        if not samples or samples[-1][0] < STOP * 0.999:
            raise SimulationError(f"short trace from {name}.sp")

        # Taken or kept
        target = 0.0 if self.edge == "rise" else SUPPLY
        final = samples[-1][1]
        if abs(final - target) > SUPPLY / 2:
            return None
        settled = abs(final - target) < SETTLED * SUPPLY

        # Last output crossing
        half = SUPPLY / 2
        crossing = None
        for (t0, v0), (t1, v1) in zip(samples, samples[1:]):
            if t1 > TEST_EDGE and (v0 - half) * (v1 - half) <= 0 and v0 != v1:
                crossing = t0 + (half - v0) * (t1 - t0) / (v1 - v0)
        if crossing is None:
            raise SimulationError(f"no output edge in {name}.sp")
        return crossing - TEST_CLOCK_MID, settled


# ----------------------------------------------------------------------
# Metastable point, sweep and fit
# ----------------------------------------------------------------------

def fit(points, nominal, shifts=None):
    """Least squares of delay = t0 - tau ln(distance + shift). The shift
    moves the metastable point off the bisection's result, which ends
    inside the simulator's noise band."""
    if shifts is None:
        nearest = min(d for d, _ in points)
        shifts = [0.0] + [sign * nearest * 10 ** (-k / 20) for sign in (1.0, -0.9) for k in range(121)]
    # Shift search
    best = None
    for shift in shifts:
        logs = [math.log(d + shift) for d, _ in points]
        delays = [y for _, y in points]
        slope, intercept = statistics.linear_regression(logs, delays)
        residual = sum((y - slope * x - intercept) ** 2 for x, y in zip(logs, delays))
        if best is None or residual < best[0]:
            best = (residual, -slope, intercept, shift)
    _, tau, intercept, shift = best

    # Doubled for the other side of the metastable point, where the old
    # value is kept after the same resolution time
    window = 2 * math.exp((intercept - nominal) / tau)
    return {"tau": tau, "window": window, "shift": shift, "points": len(points)}


def measure(bench, jobs):
    reference = bench.run(EARLY_OFFSET)
    if reference is None or bench.run(LATE_OFFSET) is not None:
        raise SimulationError(f"no setup boundary between {EARLY_OFFSET} and {LATE_OFFSET}")
    nominal = reference[0]

    # Bisection
    early, late = EARLY_OFFSET, LATE_OFFSET
    while late - early > BISECTION_WIDTH:
        middle = (early + late) / 2
        if bench.run(middle) is None:
            late = middle
        else:
            early = middle
    metastable = (early + late) / 2

    # Sweep toward the metastable point
    ratio = (SWEEP_FARTHEST / SWEEP_NEAREST) ** (1 / (SWEEP_POINTS - 1))
    distances = [SWEEP_NEAREST * ratio ** k for k in range(SWEEP_POINTS)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        outcomes = list(pool.map(lambda distance: bench.run(metastable - distance), distances))

    # Sweep table
    with open(bench.scratch / f"{bench.cell}_{bench.edge}.csv", "w") as table:
        table.write("distance_s,delay_ps,settled\n")
        for distance, outcome in zip(distances, outcomes):
            delay, settled = outcome if outcome else (None, False)
            table.write(f"{distance:.4e},{'' if delay is None else f'{delay * 1e12:.4f}'},{int(settled)}\n")

    # Walk in from the far end and stop where the delay no longer grows,
    # which is the simulator's resolution floor
    points = []
    for distance, outcome in reversed(list(zip(distances, outcomes))):
        if outcome is None or not outcome[1]:
            break
        if points and outcome[0] <= points[-1][1]:
            break
        if outcome[0] >= nominal + FIT_EXCESS:
            points.append((distance, outcome[0]))

    # With the clock falling early, the slave latch holds every output that
    # the master has not resolved by then, and only those points are fitted
    if bench.clock_fall is not None:
        slave = [(d, y) for d, y in points if y >= bench.clock_fall + SLAVE_EXCESS]
        slave_fit = fit(slave, nominal) if len(slave) >= FIT_POINTS_MIN else None
        return {"nominal": nominal, "metastable": metastable, "main": slave_fit, "deep": None, "count": len(slave)}

    # Deep fit first, for the metastable point
    deep = [(d, y) for d, y in points if y >= nominal + DEEP_EXCESS]
    deep_fit = fit(deep, nominal) if len(deep) >= FIT_POINTS_MIN else None
    main_fit = None
    if len(points) >= FIT_POINTS_MIN:
        main_fit = fit(points, nominal, [deep_fit["shift"]] if deep_fit else None)
    return {"nominal": nominal, "metastable": metastable, "main": main_fit, "deep": deep_fit, "count": len(points)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scratch", type=Path, default=Path("/var/cache/pennar-jma/tau"))
    parser.add_argument("--jobs", type=int, default=max(1, min(8, (os.cpu_count() or 2) // 2)))
    parser.add_argument("--cells", nargs="+", help="only these cells")
    parser.add_argument("--clock-fall-ps", type=float,
                        help="clock falls this long after the edge under test, so the slave latch resolves the rest")
    arguments = parser.parse_args()
    clock_fall = None if arguments.clock_fall_ps is None else arguments.clock_fall_ps * 1e-12

    # Scratch folder
    scratch = arguments.scratch / "decks"
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    (scratch / ".spiceinit").write_text(f"osdi {MODEL_LIBRARY}\n")
    slots = threading.BoundedSemaphore(arguments.jobs)

    # Benches
    benches = []
    for cell, library, ties in FLOPS:
        if arguments.cells and cell not in arguments.cells:
            continue
        try:
            netlist, ports = extract_cell(cell, library, scratch)
        except (SimulationError, OSError) as error:
            print(f"{cell:22s}  {error}")
            return 1
        for edge in EDGES:
            benches.append(Bench(cell, netlist, ports, ties, edge, scratch, slots, clock_fall))

    if not benches:
        print(f"no cell of {arguments.cells} is known")
        return 1

    with ThreadPoolExecutor(max_workers=len(benches)) as pool:
        futures = [pool.submit(measure, bench, arguments.jobs) for bench in benches]

    # Report
    failed = False
    for bench, future in zip(benches, futures):
        label = f"{bench.cell:22s} {bench.edge:4s}"
        try:
            result = future.result()
        except (SimulationError, OSError) as error:
            print(f"{label}  {error}")
            failed = True
            continue
        main_fit, deep_fit = result["main"], result["deep"]
        if main_fit is None:
            print(f"{label}  only {result['count']} fit points")
            failed = True
            continue
        deep = "  deep_tau_ps      -  deep_points  0"
        if deep_fit:
            deep = (f"  deep_tau_ps {deep_fit['tau'] * 1e12:6.2f}"
                    f"  deep_points {deep_fit['points']:2d}"
                    f"  deep_window_ps {deep_fit['window'] * 1e12:7.3f}")
        print(f"{label}"
              f"  tau_ps {main_fit['tau'] * 1e12:6.2f}"
              f"  points {main_fit['points']:2d}"
              f"  offset_ps {(result['metastable'] + main_fit['shift']) * 1e12:11.6f}"
              f"  window_ps {main_fit['window'] * 1e12:7.3f}"
              f"  nominal_ps {result['nominal'] * 1e12:6.2f}"
              f"{deep}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
