# pennar-jma

pennar-jma is the Jones matrix analyzer of a 1.6T coherent DSP. It takes snapshots of the 2x2
butterfly equalizer taps of sixteen digital subcarriers on a valid/ready stream, transforms each
of the four tap sets to 64 frequency bins in four radix-2^2 FFT pipelines, and reports PDL, DGD,
residual dispersion and filter narrowing for every snapshot on a 64-bit result stream. A
request/acknowledge register port on its own clock sets thresholds and a capture selection and
reads back per-bin results of one subcarrier. It is one flat ASAP7 hard macro with 14 SRAMs,
clocked at 709 ps (1.41 GHz) at SS, 0.63 V, 100 C.

![Routed layout](doc/images/routed.png)

The picture shows the routed design, drawn by `make doc-picture` from the routed DEF of the
flow at commit 2086c22 (M7 wires on top). The input SRAMs stand at the west edge, the bin SRAMs
in the column left of the middle, the result SRAMs at the northeast corner. The second
picture, from the same DEF, shows the supply grid below M9 over two bin SRAMs: the SRAM
straps on M5 and the M8 mesh at 3.2 um.

![Grid over two bin SRAMs](doc/images/grid_bins.png)

## Status

The design is **signed off**. Run `full7` of the sign-off command, on the layout that the flow
builds at commit 2086c22, ended in SIGNOFF PASS: all 28 checks that apply passed in both modes,
`func` and `shift`, at the slow, typical and fast corners, and signoff/pending is empty. The
checks that do not apply are frozen, antenna (the kit has no antenna rules), rebuilt, levels,
faults and record (the run wrote runs/signoff.csv). A release run of the same layout, `rel1` at
commit 23a7c47, passed as well, with its figures within the record's bounds (29 checks). The
design is one flat level, so its timing in sign-off is already flat. runs/first_signoff.rst, runs/second_signoff.rst and
runs/third_signoff.rst record the runs full1 to full7. The last of these records tells how the
scan chains were found stitched out of order, which had more than doubled the routed wire.

RTL freeze is declared: no RTL file changed since the first full pass, and later RTL changes need
a reason from a report, a review or a failing test. The frozen netlist has 107,891 cells. At
1.6:1 and 63.1% starting utilization its core is 222.480 x 139.050 um (30,935.8 um2) and its
die 224.640 x 141.210 um (31,721.4 um2).

The table gives the targets against what was measured. Figures marked full7 come from that
sign-off run; the others from the flow's own reports and checks of the same layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 709 ps at SS, both modes, every corner | setup +4.5 ps at SS, hold +10.1 ps worst (FF); shift setup +5.54 ns at SS | full7 slack |
| Throughput | 64 cycles per snapshot at 4 pipelines | 64 (`bench_snapshot_cycles`) | full7 bench |
| Cells | about 85,000 planned, 170,000 ceiling | 107,891 synthesized (1.27 times the plan), 122,160 placed | full7 size, placement |
| Outline | 1.6:1, 63% starting utilization | 222.480 x 139.050 um core, 63.1% at the start, 68.3% routed | full7 placement, make check-floorplan |
| Per-region utilization | at most 80% (DR-9) | 55.3 to 72.0% | make checks-routed |
| Insertion delay, skew | 380 ps, 60 ps at every corner | 317.6 ps and 32.6 ps at SS, 202.7 ps and 18.8 ps at FF (placement parasitics); 283 ps latency, 32.1 ps skew routed | make clock-tree-report, full7 clocks |
| SLVT share | at most 28% | 0.2% of logic cells (ECO swaps) | make checks-routed |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.8% lines, 99.1% branches; mutants 30 of 30 and 16 of 20 control | full7 |
| Clock gates | closed while a unit has no work (plan, 5.6) | every unit gate closed from the second idle cycle in all 12 bench runs | make gate-sim |
| Equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; own check equal on a copy with the tree's tap gates folded into buffers (see Open) | full7, make equiv-routed |
| Scan | 16 chains shift through the final netlist | 16 of 16, lengths 1,404 to 1,405 and 82, mean hop 0.83 to 2.08 um | make scan-sim, make check-floorplan |
| Control outputs | known after every reset | no unknown sample on RTL and netlist | make xprop-sim |
| Routing, DRC, LVS | clean | router 0 (also in the router's own report), deck 0 (69 of 345 windows), LVS pass | full7 routing, drc, lvs |
| Electrical | slew 0.32 ns | 0 pins over; worst 0.263 ns at SS | full7 electrical |
| Power | workload at TT | 189.4 mW (clock 15.0 mW, leakage 1.9 mW) | full7 power |
| IR drop | 3% per rail | 0.87% VDD, 1.06% VSS | full7 ir |

Closed: specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
bit-exact reference model (model/), the whole RTL at full size (rtl/), the self-checking
testbench (tb/), unit testbenches (tests/unit/), constraints for the `func` and `shift` modes
(constraints/), and the flow to GDS (flow/): synthesis, floorplan, grid, scan swap and 16
stitched chains, slice placement, routability-driven placement, the planned clock tree (trunk,
16-tap H-tree, gates at the taps, runs/clock_htree.rst), global route with repair, detailed
route, an ECO with SLVT swaps on extracted parasitics, fill, GDS merge, and the hand-off views
(`make views`: Liberty at SS, TT and FF, LEF abstract, netlist, SPEF, GDS, SDC, with the LEF and
Liberty kept in views/). The project's own checks (scripts/, tb/netsim.mk, tb/gates.mk,
flow/clock_tree.mk) each run with a fault that must fail: the floorplan, pin sides and macro
orientation, the hops between chain neighbours,
the slice check on the routed DEF, SLVT share, utilization and per-region utilization, the
routed-database gate, insertion delay and skew at each corner, scan shift through all 16 chains
of the final netlist, four-state control outputs after each reset on RTL and netlist, unit
clock gates closed while the block idles, on the RTL, and the LEF abstract against the routed DEF.

Open:
- Equivalence of the routed netlist by the project's own checker is proved only on a copy in
  which the tree's 20 copies of unit gates and 14 always-enabled gates stand as buffers, after a
  structural check of their enables and clocks (scripts/fold_tap_gates.py). The netlist as
  routed, gates included, ends without an answer in every job tried (tools/README.rst). The
  sign-off command's own equiv and rtl checks pass on the routed netlist.
- Setup at SS has 4.5 ps to spare in sign-off. The flow's extraction reads 13.0% more wire
  capacitance than sign-off's on the same layout (tools/README.rst), so the flow's routed setup
  (+0.1 ps) is pessimistic against sign-off's.
- Four control mutants survive the bench. One holds FFT pipe 2's gate open, which no port
  shows; `make gate-sim` catches it, but sign-off's count does not run that check. Two are
  summary-ready terms whose case the schedule never produces, and one a status-buffer load that
  only coincides with its enable; neither changes an output after reset. The mutants bars pass.
- The capture writers have no clock gate, unlike the first plan; the plan and the review table
  (R3-3) give the reason.
- The DRC deck runs on 69 of the die's 345 windows in each sign-off run.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage, mutants) beside
the layout flow through detailed routing, ECO and GDS (about 8 minutes at 8 threads), then
the routed-database gate against signoff/pending, the floorplan, slice, cell and clock tree
checks with their fault runs, the early sign-off run on the placed DEF, the equivalence check of
the routed netlist with its fault runs, the scan shift and reset simulations of the final
netlist, the clock gate check on the RTL, the hand-off views with the abstract check, and a
picture. The whole took 17 minutes on a clean clone before the views were added. `make signoff`
rebuilds the layout to GDS and the views, runs the project's own checks and then the full
sign-off (72 minutes at four jobs for run full7, beside other runs). Other targets are listed by
`make help`.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, KLayout,
ImageMagick, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The
synthesis, layout, simulation and equivalence tools, their versions and the steps each runs are
listed in tools/README.rst. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pennar_jma` |
| tb/ | top-level testbench, netlist simulations, simulation models of the kit's SRAMs and clock gate |
| tests/ | unit testbenches (unit/) and vectors written by the project's generators (cases/) |
| model/ | bit-exact reference model, generators, floating-point comparison |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout flow: Tcl library, stage scripts and settings, make includes |
| scripts/ | floorplan, cell, slice and routed-database checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and recorded sign-off figures |
| doc/ | specification, interface, review table, integration notes |
| views/ | LEF abstract and Liberty models of the released layout, from `make views-release` |
| tools/ | tool command lines, synthesis script, hooks, tool notes |
