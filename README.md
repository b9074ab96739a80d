# pennar-jma

pennar-jma is the Jones matrix analyzer of a 1.6T coherent DSP. It takes snapshots of the 2x2
butterfly equalizer taps of sixteen digital subcarriers on a valid/ready stream, transforms each
of the four tap sets to 64 frequency bins in four radix-2^2 FFT pipelines, and reports PDL, DGD,
residual dispersion and filter narrowing for every snapshot on a 64-bit result stream. A
request/acknowledge register port on its own clock sets thresholds and a capture selection and
reads back per-bin results of one subcarrier. It is one flat ASAP7 hard macro with 14 SRAMs,
clocked at 709 ps (1.41 GHz) at SS, 0.63 V, 100 C.

![Placed layout](doc/images/placed.png)

The picture shows the placed design (west: input SRAMs and the four FFT bands; middle: the bin
SRAM column; east: the Jones and fit units and the two result SRAMs). It was drawn by
`make doc-picture` from the placed DEF of commit 5164860.

## Status

The design is **not signed off**. It is placed at full size and meets the core clock at
placement. A first clock tree (the tree builder's own), global and detailed route and a GDS have
been made by `make route gds` (runs/first_route.rst), but timing at global route misses by 167 ps,
5 router spacing violations remain at SRAM pins, and no sign-off group has run on the routed
layout. Continuous integration therefore stops at placement. The table gives the targets against what was measured at commit
5164860 (synthesis and placement at SS with 5% derates, the bench in Verilator through
the sign-off command).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 709 ps at SS | setup WNS +8.5 ps, TNS 0, hold WNS +17.3 ps after placement and repair (ideal clocks, placement parasitics) | runs/placed_repair.rst |
| Throughput | 64 cycles per snapshot at 4 pipelines | 64 (`bench_snapshot_cycles`) | sign-off bench |
| Cells | about 85,000 planned, 170,000 ceiling | 107,905 synthesized (1.27 times the plan) | runs/resized_placement.rst |
| Outline | 1.6:1, 63% starting utilization | 222.480 x 139.050 um core, 1.600:1, 63.1% | make check-floorplan |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.6% lines, 99.0% branches; 30/30 and 16/20 mutants | make function |
| Equivalence | synthesized netlist equal to RTL | equivalent (scan held off) | make eqcheck |
| Early sign-off | constraints and taps | PARTIAL, all run checks pass | make early |
| Insertion delay, skew | 380 ps, 60 ps | 271 to 286 ps, 15.5 ps skew, tree builder's tree, placement parasitics (trunk and H-tree not built) | runs/first_route.rst |
| SLVT share | at most 28% | 0% (LVT and RVT only) | tools/synth.tcl |
| IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

Closed: specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
bit-exact reference model (model/), the whole RTL at full size (rtl/), the self-checking
testbench (tb/), unit testbenches (tests/unit/), constraints for the `func` and `shift` modes
(constraints/), synthesis, floorplan, macro and pin placement, power grid, taps, scan swap and
stitching of 16 chains, slice placement with its check, global and detailed placement, setup repair
(flow/), and the floorplan and slice target checks (scripts/).

Open:
- The planned clock trunk and H-tree with gates at the taps, timing repair after global route
  (WNS -167 ps there), the 5 router violations, extracted timing, and a full sign-off run with
  its pending list. The repaired netlist is not yet proved against the RTL; only the
  synthesized one is.
- The design is 1.27 times its planned size (doc/plan.rst section 7.1 gives the count by unit).
- Four control mutants survive the bench; each changes no port behaviour (a power-only busy
  term, two summary-ready terms and a redundant status load), and no test has been written that
  tells them apart.
- In the simulator's random-start runs (`make bench-random`), assertions in the FFT scheduler
  fire at time 0, before the first reset has acted, in 3 of 12 runs. The bench checks pass.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage, mutants) beside
the layout flow through placement, the floorplan and slice checks with their fault runs, the
early sign-off run on the placed DEF, the equivalence check and a picture. Other targets are
listed by `make help`; `make signoff` runs the full sign-off.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout,
simulation and equivalence tools, their versions and the steps each runs are listed in
tools/README.rst. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pennar_jma` |
| tb/ | top-level testbench, simulation models of the kit's SRAMs and clock gate |
| tests/ | unit testbenches (unit/) and vectors written by the project's generators (cases/) |
| model/ | bit-exact reference model, generators, floating-point comparison |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout flow: Tcl library, stage scripts and settings, make include |
| scripts/ | floorplan, scan and slice target checks |
| signoff/ | sign-off configuration and locked limits |
| runs/ | run table and run records |
| doc/ | specification, interface, review table, integration notes |
| tools/ | tool command lines, synthesis script, tool notes |
