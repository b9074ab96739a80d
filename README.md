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
flow at commit 52ad2c3 (M7 wires on top). The input SRAMs stand at the west edge, the bin SRAMs
in the column left of the middle, the result SRAMs at the northeast corner.

## Status

The design is **not signed off**. The full-size layout (107,891 synthesized cells, 14 SRAMs)
is routed to GDS and has had three complete sign-off runs in both modes, `func` and `shift`, at
the slow, typical and fast corners. The last run, `full3`, on the layout that the flow builds at
commit 52ad2c3, ended in SIGNOFF FAIL with one failing check: the static IR drop reads 3.25% on VDD and 3.67% on VSS at the SRAMs, against 3%. Every other group passed, timing, DRC, LVS, equivalence and gate simulation included. Its failing items stand in signoff/pending with their
figures, and runs/first_signoff.rst records all three runs. The design is one flat level, so
its timing in sign-off is already flat.

RTL freeze is declared with this pass: no RTL file changed in it, and later RTL changes need a
reason from a report, a review or a failing test. The frozen netlist has 107,891 cells. At
1.6:1 and 63.1% starting utilization its core is 222.480 x 139.050 um (30,935.8 um2) and its
die 224.640 x 141.210 um (31,721.4 um2).

The table gives the targets against what was measured. Figures marked full3 come from that
sign-off run; the others from the flow's own reports and checks of the same layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 709 ps at SS, both modes, every corner | setup +4.7 ps at SS, hold +7.0 ps worst (FF); shift setup +5.40 ns, hold +24.3 ps | full3 slack |
| Throughput | 64 cycles per snapshot at 4 pipelines | 64 (`bench_snapshot_cycles`) | full3 bench |
| Cells | about 85,000 planned, 170,000 ceiling | 107,891 synthesized (1.27 times the plan), 127,792 placed | full3 size, placement |
| Outline | 1.6:1, 63% starting utilization | 222.480 x 139.050 um core, 63.1% at the start, 69.6% routed | full3 placement, make check-floorplan |
| Per-region utilization | at most 80% (DR-9) | 55.7 to 72.4% | make checks-routed |
| Insertion delay, skew | 380 ps, 60 ps at every corner | 316.9 ps and 32.6 ps at SS, 202.0 ps and 19.6 ps at FF (placement parasitics); 276 ps latency, 52.2 ps skew routed | make clock-tree-report, full3 clocks |
| SLVT share | at most 28% | 4.7% of logic cells (ECO swaps) | make checks-routed |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.8% lines, 99.1% branches; 30/30 and 16/20 mutants | full3 |
| Equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; the project's own check of the routed netlist undecided | full3, make eqcheck-routed |
| Scan | 16 chains shift through the final netlist | 16 of 16, lengths 1,404 to 1,405 and 82 | make scan-sim |
| Control outputs | known after every reset | no unknown sample on RTL and netlist | make xprop-sim |
| Routing, DRC, LVS | clean | router 0, deck 0 (69 of 345 windows), LVS pass; the router's own report lists 3 Rect Only markers on VSS | full3 routing, drc, lvs |
| Power | workload at TT | 201.5 mW (clock 16.0 mW, leakage 1.9 mW) | full3 power |
| IR drop | 3% per rail | 3.25% VDD, 3.67% VSS at the SRAMs | full3 ir (open) |

Closed: specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
bit-exact reference model (model/), the whole RTL at full size (rtl/), the self-checking
testbench (tb/), unit testbenches (tests/unit/), constraints for the `func` and `shift` modes
(constraints/), and the flow to GDS (flow/): synthesis, floorplan, grid, scan swap and 16
stitched chains, slice placement, routability-driven placement, the planned clock tree (trunk,
16-tap H-tree, gates at the taps, runs/clock_htree.rst), global route with repair, detailed
route, an ECO with SLVT swaps on extracted parasitics, fill, GDS merge. The project's own
checks (scripts/, tb/netsim.mk, flow/clock_tree.mk) each run with a fault that must fail: the
floorplan, pin sides and macro orientation, the slice check on the routed DEF, SLVT share,
utilization and per-region utilization, the routed-database gate, insertion delay and skew at
each corner, scan shift through all 16 chains of the final netlist, and four-state control
outputs after each reset on RTL and netlist.

Open:
- Static IR drop of 3.25% (VDD) and 3.67% (VSS) at the bin and input SRAMs, against 3%
  (signoff/pending). The logic stays under 2%.
- The router's own report after the ECO lists 3 Rect Only markers on VSS M5 at the SRAM via
  stacks of one bin SRAM pair (signoff/pending, route_drc); the sign-off routing and deck checks
  pass.
- Equivalence of the routed netlist by the project's own checker (`make eqcheck-routed`) ends
  undecided: its budget ran out after 2,473 s with 9,583 registers behind the tap gates
  unpaired. The sign-off command's own equiv and rtl checks pass on the routed netlist. CI
  proves the synthesized netlist instead.
- The flow's extraction after the ECO reads setup WNS -13.8 ps at SS, where the ECO session
  read +0.1 ps on its own extraction before its last detailed route.
- Four control mutants survive the bench (a power-only busy term of an FFT pipe's gate, two
  summary-ready terms whose case the schedule never produces, a status-buffer load that only
  coincides with its enable). No specified behaviour at the ports tells them apart; the mutants
  bars pass (30 of 30, 16 of 20).
- The locked limits give no port budgets for the functional ports in shift mode;
  signoff/pennar_jma.toml gives them their functional budgets (no limit is eased).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage, mutants) beside
the layout flow through detailed routing, ECO and GDS (about 12 minutes at 8 threads), then
the routed-database gate against signoff/pending, the floorplan, slice, cell and clock tree
checks with their fault runs, the early sign-off run on the placed DEF, the equivalence check of
the synthesized netlist, the scan shift and reset simulations of the final netlist and a
picture. `make signoff` rebuilds the layout to GDS, runs the project's own checks and then the
full sign-off (about 47 minutes and 20 GB at four jobs). Other targets are listed by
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
| tools/ | tool command lines, synthesis script, hooks, tool notes |
