# pennar-jma

pennar-jma is the Jones matrix analyzer of a 1.6T coherent DSP. It takes snapshots of the 2x2
butterfly equalizer taps of sixteen digital subcarriers on a valid/ready stream, transforms each
of the four tap sets to 64 frequency bins in four radix-2^2 FFT pipelines, and reports PDL, DGD,
residual dispersion and filter narrowing for every snapshot on a 64-bit result stream. A
request/acknowledge register port on its own clock sets thresholds and a capture selection and
reads back per-bin results of one subcarrier. It is one flat ASAP7 hard macro with 14 SRAMs,
clocked at 709 ps (1.41 GHz) at SS, 0.63 V, 100 C, and at 625 ps (1.6 GHz) in the speed grade.

![Routed layouts of releases 1.0 and 1.2](doc/images/routed.png)

The picture shows the routed block in the 1.0 outline (left, the layout of 1.0, 1.1 and 1.1.1,
commit 92c8d87 on) and in the compact outline (right, 1.2 and 1.2.1, commit d71be6d on) at the
same scale, drawn by `make doc-picture` from the flow's routed DEFs (M7 wires on top). The input
SRAMs stand at the west edge, the bin SRAMs in the column left of the middle and the result SRAMs
at the northeast corner. 1.1.1 and 1.2.1 differ from the layouts drawn in the threshold flavour
of three flops only, 1.3 keeps the 1.0 outline and pins, and 1.3.1 differs from 1.3 in the
flavour of one flop.

## Targets

The supported releases are 1.1.1, 1.2.1 and 1.3.1. The table gives the targets against what was
measured on each. Figures marked fix111 and fix121 come from the sign-off runs of the 1.1.1 and
1.2.1 configurations at commit 5fa8f68 (runs/release_1_1_1.rst), those marked fix131 from the run
of the 1.3.1 configuration at commit 361974e (runs/release_1_3_1.rst), and the others from the
project's own checks at commit 036884f (1.1.1 and 1.2.1) and 9550383 (1.3.1). Release run rel9
(commit 72eee81) gave the same slack, die and power figures for all three.

| Target | Specification | Release 1.1.1 | Release 1.2.1 | Release 1.3.1 | Source |
|---|---|---|---|---|---|
| Core clock | 709 ps at SS (625 ps for 1.3.1), both modes, every corner | setup +3.1 ps at SS, hold +8.7 ps worst (FF); shift setup +5.95 ns at SS | setup +2.8 ps at SS, hold +9.3 ps worst (FF); shift setup +5.24 ns at SS | 625 ps: setup +6.2 ps at SS, hold +8.8 ps worst (FF); shift setup +6.07 ns at SS | fix111 / fix121 / fix131 slack |
| Throughput | 64 cycles per snapshot at 4 pipelines | 64 | 64 | 64 at 625 ps | fix111 / fix121 / fix131 bench, goals |
| Outline | 1.6:1; die at most 31,721.5 um2, 28,549 um2 for 1.2 and 1.2.1 | die 224.640 x 141.210 um, 31,721.4 um2 | die 212.976 x 133.920 um, 28,521.7 um2 | the 1.0 outline and pins, 31,721.4 um2 | placement, goals |
| Change against the start layout | no cell added, removed or moved, 3 resized (1 for 1.3.1), no net rerouted | 0, 0, 0, 3, 0; frozen 24 of 24 | 0, 0, 0, 3, 0; frozen 24 of 24 | 0, 0, 0, 1, 0; frozen 24 of 24 | fix111 / fix121 / fix131 frozen, goals |
| Synchronizer MTBF | at least 10^6 years at SS each (plan, 11.2) | request 5.0 x 10^11 years, core reset 7.1 x 10^11 | request 9.4 x 10^11 years, core reset 7.8 x 10^10 | request 2.9 x 10^8 years, core reset 4.5 x 10^11 | make 1.1.1-sync-mtbf / 1.2.1-sync-mtbf / 1.3.1-sync-mtbf, plan 11.3 |
| Cells | about 85,000 planned, 170,000 ceiling | 107,846 synthesized, 123,275 placed | 107,846 synthesized, 121,723 placed | 107,846 synthesized, 124,470 placed | size, placement |
| Utilization | at most 80% a region (DR-9) | regions 56.2 to 72.4% | regions 73.9 to 77.8% | regions 56.9 to 79.2% | make 1.1.1-checks / 1.2.1-checks / 1.3.1-checks |
| Insertion delay, skew | 380 ps, 60 ps at every corner | mean 271 ps at SS, 213 ps at TT, 181 ps at FF; skew 41.0 ps | mean 280 ps at SS, 219 ps at TT, 183 ps at FF; skew 33.8 ps | mean 257 ps at SS, 204 ps at TT, 176 ps at FF; skew 41.1 ps | clocks |
| SLVT share | at most 28% | 1.4% of logic cells | 4.9% of logic cells | 11.2% of logic cells (13,908) | own cell check |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.8% lines, 99.1% branches; mutants 100% and 80% control | pass; 99.8% lines, 99.1% branches; mutants 100% and 80% control | pass at 625 ps; mutants 100% and 80% control | bench, coverage, mutants |
| Equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; own check equal on the folded copy | sign-off equiv and rtl pass; own check equal on the folded copy | sign-off equiv and rtl pass; own check equal on the folded copy | equiv, rtl, make *-equiv-routed |
| Scan | 16 chains shift through the final netlist | 16 of 16 | 16 of 16 | 16 of 16 | make *-scan-sim |
| Routing, DRC, LVS | clean | router 0, deck 0, LVS pass | router 0, deck 0, LVS pass | router 0, deck 0, LVS pass | routing, drc, lvs |
| Power | workload at TT | 190.1 mW (clock 15.5 mW, leakage 1.9 mW) | 189.9 mW (clock 15.4 mW, leakage 1.9 mW) | 212.2 mW at 625 ps (clock 17.4 mW, leakage 2.0 mW) | power |
| IR drop | 3% per rail | 1.14% worst rail | 1.24% worst rail | 0.94% VDD, 1.25% VSS | ir |
| Hand-off views | LEF and Liberty equal to a fresh build | LEF, Liberty at SS, TT and FF, shift-mode Liberty at SS and FF equal | the same | the same | rebuilt |

## Releases

**1.1.1** is release 1.1 with the register request's two synchronizer flops and the core reset
synchronizer's first flop on their SLVT twins, swapped in place on the routed 1.1 database by one
scripted stage (`make 1.1.1-layout`, flow/pennar_jma/flavour_eco.tcl). No cell moved and no wire
changed. It cures the erratum of 1.0 to 1.2, whose request synchronizer has an MTBF of 17 to 24
hours at SS under back-to-back register accesses (doc/integration.rst, section 13). Its bench is
the 1.1 bench with the result monitor mended (erratum/bench.patch). Run `fix111`, with
`--record`, ended in **SIGNOFF PASS** with 30 checks passed, frozen and goals among them. It
replaces 1.0 and 1.1.

**1.2.1** is release 1.2, the 1.1 function in a die 10.1% smaller, with the same three flops
swapped in place on the routed 1.2 database. Run `fix121`, with `--record`, ended in **SIGNOFF
PASS** with 30 checks passed, frozen, goals and the 1.2 die goal among them. It replaces 1.2.

**1.3.1** is release 1.3, the 1.6 GHz speed grade of 1.1, with the core reset synchronizer's
first flop on its SLVT twin, swapped in place on the routed 1.3 database by the same stage (`make
1.3.1-layout`). The request's two flops are on SLVT in 1.3 already. It cures the core reset's MTBF
of 14 years at one reset a second in 1.3 (4.5 x 10^11 years in 1.3.1). Run `fix131`, with
`--record`, ended in **SIGNOFF PASS** with 30 checks passed, frozen and goals (one cell resized)
among them (runs/release_1_3_1.rst). It replaces 1.3.

**1.3** is the 1.1 netlist laid out again in the 1.0 outline at 625 ps with SLVT cells where the
period needs them (doc/plan.rst, section 10). Run `speed1` ended in **SIGNOFF PASS** with 29
checks, and release runs `rel6` and `rel8` in **SIGNOFF PASS** at the release bars. Its layout and
views are unchanged.

Release run `rel8` ran `make release` in a clean clone of the release commit 4d04421 with an
empty build folder and an empty home. It rebuilt the six layouts in 24 minutes, found the sixteen
released files equal to their hashes, and signed off the three supported configurations one after
another at the release bars, each ending in **SIGNOFF PASS**: 1.1.1 with 31 checks, 1.2.1 with 31
and 1.3 with 30. The own checks of all six layouts passed beside them, every fault run failing as
it must. The whole run took 158 minutes and ended with exit status 0 (runs/release_1_1_1.rst,
section 7). Later commits add an own check that compares the GDS of each flavour release with its
start layout's cell by cell and layer by layer (run `gds1`: only the swapped instances differ,
their cells only on the SLVT implant layer), and change no released file of 1.1.1 or 1.2.1.

Release run `rel9` ran `make release` in a clean clone of commit 72eee81 with an empty build
folder and an empty home. It rebuilt the seven layouts in 13 minutes, found the eighteen released
files equal to their hashes (the 1.3.1 final DEF and routed netlist among them), and signed off
the three supported configurations one after another at the release bars, each ending in
**SIGNOFF PASS** with 31 checks: 1.1.1, 1.2.1 and 1.3.1. The own checks of all seven layouts
passed beside them, every fault run failing as it must. The whole run took 104 minutes and ended
with exit status 0 (runs/release_1_3_1.rst, section 6). Releases 1.1.1, 1.2.1 and 1.3.1 are
signed off, release commit 72eee81.

Releases 1.0, 1.1, 1.2 and 1.3 stay buildable, and their synthesized netlists, final DEFs and
routed netlists are held to their hashes in runs/release_hashes.txt. Their verdicts stand on the
runs that signed them off: 1.0 on release run `rel2` (commit 2d4365e) and again `rel5` (00f33ba),
1.1 on `rel3` (08924d7), 1.2 on `rel5` (00f33ba) and 1.3 on `rel8` (4d04421), each at the release
bars. `make release OLD_CONFIGURATIONS=1` runs their configurations too.

The views of each release are built by `make views`, `eco-views`, `compact-views`, `grade-views`,
`1.1.1-views`, `1.2.1-views` and `1.3.1-views`: GDS, LEF, Liberty at SS, TT and FF, shift-mode
Liberty at SS and FF, netlist, SPEF and SDC. The LEF and Liberty files are committed in views/
(1.0) and views/1.1 to views/1.3, views/1.1.1, views/1.2.1 and views/1.3.1. The integration notes
(doc/integration.rst) say what the top changes for each.

## Open

- The request synchronizer of the grade (1.3 and 1.3.1) meets 10^6 years at SS only up to a tau
  of 11.5 ps, 13% above the measured 10.2 ps, since it has 509.5 ps to resolve at 625 ps. With tau
  30% worse it has 2.8 x 10^3 years at the handshake's limit, and 10^6 years only up to 8.0 x 10^4
  register accesses a second. Both flops are SLVT already, so no flavour swap widens it; a third
  stage would need an RTL change (doc/plan.rst, section 11.7; review finding R15-4).
- The MTBF figures rest on transistor-level simulation of the kit's extracted cell netlists at SS
  (runs tau2 and tau3), without other corners, local variation or supply noise. With tau 30% worse
  the 1.1.1 request has 9.1 x 10^5 years. The reset synchronizers' figures assume a sustained rate
  of one reset a second, which the interface does not bound.
- The smallest hold margins after the swap are the scan hops out of the swapped flops, 8.9 ps in
  1.1.1 (core reset) and 9.3 ps in 1.2.1 (request) at FF in the flow's timing, and sign-off's
  worst hold of 1.2.1 (+9.3 ps) is that hop.
- The model's accuracy against floating point (doc/plan.rst, section 4.10) is the largest error
  over 1,000 draws of each case, not a bound, and its tails still grow with the number of draws
  (PDL per bin 0.31 dB over 100 draws, 0.45 dB over 1,000).
- Seed 20 of the resets test joins the directed test in one bench run (the bench allows 12 runs),
  so the directed test runs at seed 20, not 8.
- Equivalence of the routed netlist by the project's own checker is proved only on a copy in
  which the tree's 20 copies of unit gates and 14 always-enabled gates stand as buffers, after a
  structural check of their enables and clocks (scripts/fold_tap_gates.py); the netlist as routed
  ends without an answer in every job tried (tools/README.rst). Sign-off's equiv and rtl pass.
- Four control mutants survive the bench (95, 99, 101, 110). `make mutant-proofs` proves at unit
  level that no input sequence shows 95, 99 or 110 at a port (review table, R3-4 and R3-5); for
  101, which holds FFT pipe 2's clock gate open, that it changes no port is not proved (R3-6).
- The capture writers have no clock gate, unlike the first plan (review table, R3-3).
- The DRC deck runs on about a fifth of the die's windows in each sign-off run.
- The Liberty models of 1.0 hold the functional mode alone; those of later releases add the
  shift mode. The top must hold `scan_en` at 0 by case analysis in the functional mode.
- The DEF and netlist carry no dont_touch for the spare cells; an ECO flow must set it again.
- Release 1.1: the paths through the new gates are timed in the flow's extraction only (about
  100 ps at SS). Release run rel5 gave 1.1 no verdict; 1.1 stays signed off by rel3.
- Release 1.2: the setup margin at SS is +2.8 ps, and the Jones region and the bin column stand
  at 77.1 and 77.8% against the 80% limit. Release 1.3: the bin column routed at 79.2%.
- The 1.0 bench keeps the result monitor's fault at seed 20 of the resets test; the bench of
  1.1.1 and 1.2.1 mends it. The 20 seeds of the resets test run on the 1.1.1 and 1.2.1 routed
  netlists, not on the 1.3.1 netlist.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage, mutants) and the
unit proofs of the surviving mutants, the new bench's lock, design and bench items with its fault
runs, and beside them the layouts: 1.0 to GDS with its own checks, views and early sign-off run,
the 1.1 ECO and the 1.1.1 flavour ECO after it, the 1.2 layout and the 1.2.1 flavour ECO after
it, and the 1.3 layout with the lock, design and bench items of 1.3.1 and the 1.3.1 flavour ECO
after it, each with its routed gate and floorplan, slice, spare and cell checks, and the
synchronizer check and GDS comparison of 1.1.1, 1.2.1 and 1.3.1. Last it compares the released
netlists and DEFs of all seven releases with their hashes, with a fault run.
It took 19 minutes on a clean clone of commit 2d6a36f with an empty home (run `ci13`), and the
1.1.1, 1.2.1 and 1.3.1 final DEFs and netlists it built equal those of the sign-off runs.

`make signoff` rebuilds all seven layouts with their views, compares the released files with their
hashes, signs off the configurations of 1.1.1, 1.2.1 and 1.3.1 one after another at eight jobs
each (build/signoff/NAME.log), and runs the own checks of every layout beside them
(build/signoff/own_checks.log); `make release` does the same with the release bars. Other targets
are listed by `make help`.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, KLayout,
ImageMagick, Yosys with SymbiYosys for the unit proofs, ngspice for the flops' time constants,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools, their versions and the steps each runs are listed in
tools/README.rst. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pennar_jma` |
| tb/ | top-level testbench, netlist simulations, simulation models of the kit's SRAMs and clock gate |
| tests/ | unit testbenches, unit proofs of the surviving mutants and vectors written by the project's generators |
| model/ | bit-exact reference model, generators, floating-point comparison |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout flow: Tcl library, stage scripts and settings, make includes of each release's layout |
| scripts/ | own checks, view finishing, release hashes, failing endpoints by class, flop time constants, synchronizer MTBF |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, run records and recorded sign-off figures |
| doc/ | specification, interface, review table, integration notes |
| views/ | LEF and Liberty of each release |
| eco/ | release 1.1: RTL and bench patches, design file, make includes |
| erratum/ | releases 1.1.1 and 1.2.1: bench patch, design file, make include |
| grade/ | releases 1.3 and 1.3.1: design file of the 1.6 GHz grade |
| tools/ | tool command lines, synthesis script, hooks, tool notes |
