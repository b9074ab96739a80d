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
flow at commit 7fd05a5 (M7 wires on top). The input SRAMs stand at the west edge, the bin SRAMs
in the column left of the middle, the result SRAMs at the northeast corner. The second
picture, from the same DEF, shows the supply grid below M9 over two bin SRAMs: the SRAM
straps on M5 and the M8 mesh at 3.2 um.

![Grid over two bin SRAMs](doc/images/grid_bins.png)

## Status

The design is **not signed off**. The full-size layout (107,891 synthesized cells, 14 SRAMs)
is routed to GDS and has had five complete sign-off runs in both modes, `func` and `shift`, at
the slow, typical and fast corners. The last run, `full6`, on the layout that the flow builds at
commit 7fd05a5, ended in SIGNOFF OPEN: 27 checks passed, and the only failing items are
listed in signoff/pending. They are six slew items of the electrical check: 9 SI pins of the
scan chains over the 0.32 ns limit at SS (worst 0.457 ns), one at TT and FF. Static IR drop
now reads 1.10% on VDD and 1.12% on VSS. runs/first_signoff.rst records the first three runs
and runs/second_signoff.rst the grid change and the later runs. The design is one flat level,
so its timing in sign-off is already flat.

RTL freeze is declared with this pass: no RTL file changed in it, and later RTL changes need a
reason from a report, a review or a failing test. The frozen netlist has 107,891 cells. At
1.6:1 and 63.1% starting utilization its core is 222.480 x 139.050 um (30,935.8 um2) and its
die 224.640 x 141.210 um (31,721.4 um2).

The table gives the targets against what was measured. Figures marked full6 come from that
sign-off run; the others from the flow's own reports and checks of the same layout.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 709 ps at SS, both modes, every corner | setup +5.5 ps at SS, hold +7.3 ps worst (FF); shift setup +5.79 ns, hold +7.3 ps | full6 slack |
| Throughput | 64 cycles per snapshot at 4 pipelines | 64 (`bench_snapshot_cycles`) | full6 bench |
| Cells | about 85,000 planned, 170,000 ceiling | 107,891 synthesized (1.27 times the plan), 128,899 placed | full6 size, placement |
| Outline | 1.6:1, 63% starting utilization | 222.480 x 139.050 um core, 63.1% at the start, 70.1% routed | full6 placement, make check-floorplan |
| Per-region utilization | at most 80% (DR-9) | 55.3 to 72.7% | make checks-routed |
| Insertion delay, skew | 380 ps, 60 ps at every corner | 321.5 ps and 32.3 ps at SS, 204.6 ps and 17.1 ps at FF (placement parasitics); 281 ps latency, 51.0 ps skew routed | make clock-tree-report, full6 clocks |
| SLVT share | at most 28% | 4.9% of logic cells (ECO swaps) | make checks-routed |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.8% lines, 99.1% branches; mutants bars pass | full6 |
| Equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; own check equal on a copy with the tree's tap gates folded into buffers (see Open) | full6, make eqcheck-routed |
| Scan | 16 chains shift through the final netlist | 16 of 16, lengths 1,404 to 1,405 and 82 | make scan-sim |
| Control outputs | known after every reset | no unknown sample on RTL and netlist | make xprop-sim |
| Routing, DRC, LVS | clean | router 0 (also in the router's own report), deck 0 (69 of 345 windows), LVS pass | full6 routing, drc, lvs |
| Electrical | slew 0.32 ns | 9 SI pins over at SS, worst 0.457 ns; 1 at TT and FF | full6 electrical (open) |
| Power | workload at TT | 202.3 mW (clock 16.0 mW, leakage 1.9 mW) | full6 power |
| IR drop | 3% per rail | 1.10% VDD, 1.12% VSS | full6 ir |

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
- Slew at 9 SI pins of the scan chains, over 0.32 ns at SS (worst 0.457 ns at
  `u_jones.u_dgd.u_scale_delay.g_line.delay_q[28][2]`), one pin at TT and FF (signoff/pending).
  They are chain hops into sliced registers, driven by repair buffers over long wires (one
  hop is 50 um) or wires the router detoured in the crowded Jones region. The ECO routes
  detoured nets again, but slew rounds after its route did not converge (runs/second_signoff.rst).
  Next: a repeater at every long chain hop, placed when the chains are stitched.
- Equivalence of the routed netlist by the project's own checker is proved only on a copy in
  which the tree's 20 copies of unit gates and 14 always-enabled gates stand as buffers, after a
  structural check of their enables and clocks (scripts/fold_tap_gates.py). The netlist as
  routed, gates included, ends without an answer in every job tried (tools/README.rst). The
  sign-off command's own equiv and rtl checks pass on the routed netlist.
- The flow's extraction reads 7.8% more wire capacitance than sign-off's on the same DEF, so
  the flow's routed setup (+0.9 ps) is pessimistic against sign-off's (+5.5 ps).
- Four control mutants survive the bench (a power-only busy term of an FFT pipe's gate, two
  summary-ready terms whose case the schedule never produces, a status-buffer load that only
  coincides with its enable). No specified behaviour at the ports tells them apart; the mutants
  bars pass.
- The locked limits give no port budgets for the functional ports in shift mode;
  signoff/pennar_jma.toml gives them their functional budgets (no limit is eased).

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage, mutants) beside
the layout flow through detailed routing, ECO and GDS (about 12 minutes at 8 threads), then
the routed-database gate against signoff/pending, the floorplan, slice, cell and clock tree
checks with their fault runs, the early sign-off run on the placed DEF, the equivalence check of
the routed netlist with its fault runs, the scan shift and reset simulations of the final netlist and a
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
