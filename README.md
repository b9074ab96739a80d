# pennar-jma

pennar-jma is the Jones matrix analyzer of a 1.6T coherent DSP. It takes snapshots of the 2x2
butterfly equalizer taps of sixteen digital subcarriers on a valid/ready stream, transforms each
of the four tap sets to 64 frequency bins in four radix-2^2 FFT pipelines, and reports PDL, DGD,
residual dispersion and filter narrowing for every snapshot on a 64-bit result stream. A
request/acknowledge register port on its own clock sets thresholds and a capture selection and
reads back per-bin results of one subcarrier. It is one flat ASAP7 hard macro with 14 SRAMs,
clocked at 709 ps (1.41 GHz) at SS, 0.63 V, 100 C, and at 625 ps (1.6 GHz) in the speed grade of
release 1.3.

![Routed layouts of releases 1.0 and 1.2](doc/images/routed.png)

The picture shows the routed block of release 1.0 (left, commit 92c8d87 on) and of release 1.2
(right, commit d71be6d on) at the same scale, drawn by `make doc-picture` from the flow's routed
DEFs (M7 wires on top). The input SRAMs stand at the west edge, the bin SRAMs in the column left
of the middle and the result SRAMs at the northeast corner. Release 1.2 holds the same logic in
a die 10.1% smaller. Release 1.3 keeps the 1.0 outline and pins.

The table gives the targets against what was measured on the four releases. Figures marked
full9 come from the sign-off run of 1.0 (runs/fourth_signoff.rst), those marked eco1 from the run
of the 1.1 configuration (runs/release_1_1.rst), those marked compact1 from the run of the 1.2
configuration (runs/release_1_2.rst), those marked speed1 from the run of the 1.3 configuration at
commit 9efd084 (runs/release_1_3.rst), and the others from the project's own checks. Release 1.1,
the metal-only ECO of 1.0, has the same cells in the same places and 13 nets routed anew, so its
figures equal 1.0's within the last digit (472,415 um of wire against 472,338).

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Source |
|---|---|---|---|---|---|---|
| Core clock | 709 ps at SS (625 ps for 1.3), both modes, every corner | setup +3.1 ps at SS, hold +10.8 ps worst (FF); shift setup +5.95 ns at SS | setup +3.1 ps (3.087) at SS, hold +10.8 ps (10.833) worst (FF); shift setup +5.95 ns at SS | setup +2.8 ps at SS, hold +10.0 ps worst (FF); shift setup +5.24 ns at SS | 625 ps: setup +6.2 ps at SS, hold +8.8 ps worst (FF); shift setup +6.07 ns at SS | full9 / eco1 / compact1 / speed1 slack |
| Throughput | 64 cycles per snapshot at 4 pipelines | 64 (`bench_snapshot_cycles`, goal) | 64 | 64 | 64 at 625 ps, 25.0 million snapshots per second | full9 / eco1 / compact1 / speed1 bench, goals |
| Outline | 1.6:1; die at most 31,721.5 um2, 28,549 um2 for 1.2 | die 224.640 x 141.210 um, 31,721.4 um2; core 222.480 x 139.050 um | the same outline | die 212.976 x 133.920 um, 28,521.7 um2 (89.9%); core 210.816 x 131.760 um | the 1.0 outline and pins | full9 / eco1 / compact1 / speed1 placement, goals |
| Cells | about 85,000 planned, 170,000 ceiling | 107,891 synthesized, 123,275 placed with 576 spares | 107,846 resynthesized from the patched RTL; 123,275 placed, the same cells in the same places | 107,846 synthesized (the 1.1 netlist); 121,723 placed with 576 spares | 107,846 synthesized (the 1.1 netlist); 124,470 placed with 576 spares | full9 / eco1 / compact1 / speed1 size, placement |
| Utilization | at most 80% a region (DR-9) | 68.6% core (68.3% without spares); regions 56.2 to 72.4% | 68.6% core, the same cells | 75.6% core (75.4% without spares); regions 73.9 to 77.8% | regions 56.9 to 79.2% (bin column) | make checks-routed / eco-checks-routed / compact-checks-routed / grade-checks-routed |
| Insertion delay, skew | 380 ps, 60 ps at every corner | mean 271 ps at SS, 213 ps at TT, 181 ps at FF; skew 41.0 ps | mean 271 ps at SS, 213 ps at TT, 181 ps at FF; skew 41.0 ps | mean 280 ps at SS, 219 ps at TT, 183 ps at FF; skew 33.8 ps | mean 257 ps at SS, 204 ps at TT, 176 ps at FF; skew 41.1 ps | full9 / eco1 / compact1 / speed1 clocks |
| SLVT share | at most 28% | 1.4% of logic cells | the same cells | 4.9% of logic cells | 11.2% of logic cells | make checks-routed / eco-checks-routed / compact-checks-routed / grade-checks-routed |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.8% lines, 99.1% branches; mutants 30 of 30 and 16 of 20 control | pass; 99.8% lines, 99.1% branches; mutants 30 of 30 and 16 of 20 control | pass; 99.8% lines, 99.1% branches; mutants 30 of 30 and 16 of 20 control | pass at 625 ps; mutants 100% and 80% control (the same four survive) | full9 / eco1 / compact1 / speed1 |
| Clock gates | closed while a unit has no work (plan, 5.6) | every unit gate closed from the second idle cycle in all 12 bench runs | not run on the 1.1 RTL; the change lies in `jma_regs`, which has no unit clock gate | as 1.1, the same RTL | every unit gate closed while idle in all 12 runs of the 1.1 RTL and bench at 625 ps | make gate-sim / grade-gate-sim |
| Equivalence | routed netlist equal to the RTL | sign-off equiv and rtl pass; own check equal on a copy with the tree's tap gates folded (see Open) | sign-off equiv and rtl pass; own check equal on the folded copy | sign-off equiv and rtl pass; own check equal to the 1.1 RTL on the folded copy | sign-off equiv and rtl pass; own check equal to the 1.1 RTL on the folded copy | full9 / eco1 / compact1 / speed1, make equiv-routed / eco-equiv-routed / compact-equiv-routed / grade-equiv-routed |
| Scan | 16 chains shift through the final netlist | 16 of 16, lengths 1,404 to 1,405 and 82 | 16 of 16 | 16 of 16, lengths 1,404 to 1,405 and 82 | 16 of 16, lengths 1,404 to 1,405 and 82 | make scan-sim / eco-scan-sim / compact-scan-sim / grade-scan-sim |
| Routing, DRC, LVS | clean | router 0, deck 0 (69 of 345 windows), LVS pass | router 0, deck 0 (69 of 345 windows), LVS pass | router 0, deck 0 (62 of 308 windows), LVS pass | router 0, deck 0 (69 of 345 windows), LVS pass | full9 / eco1 / compact1 / speed1 routing, drc, lvs |
| Electrical | slew 0.32 ns | 0 pins over; worst 0.219 ns at SS | 0 pins over; worst 0.219 ns at SS | 0 pins over; worst 0.198 ns at SS | 0 pins over | full9 / eco1 / compact1 / speed1 electrical |
| Power | workload at TT | 190.1 mW (clock 15.5 mW, leakage 1.9 mW) | 190.1 mW (clock 15.5 mW, leakage 1.9 mW) | 189.9 mW (clock 15.4 mW, leakage 1.9 mW) | 212.2 mW at 625 ps (clock 17.4 mW, leakage 2.0 mW) | full9 / eco1 / compact1 / speed1 power |
| IR drop | 3% per rail | 0.87% VDD, 1.14% VSS | 0.87% VDD, 1.14% VSS | 0.89% VDD, 1.24% VSS | 0.94% VDD, 1.25% VSS | full9 / eco1 / compact1 / speed1 ir |
| Hand-off views | LEF and Liberty equal to a fresh build | LEF, Liberty at SS, TT and FF equal | LEF, Liberty at SS, TT and FF, shift-mode Liberty at SS and FF equal | LEF, Liberty at SS, TT and FF, shift-mode Liberty at SS and FF equal | LEF, Liberty at SS, TT and FF, shift-mode Liberty at SS and FF equal | full9 / eco1 / compact1 / speed1 rebuilt |

## Release 1.3

Release 1.3 is the 1.6 GHz speed grade of release 1.1: 625 ps at SS, 0.63 V, 100 C, in the 1.0
outline with the same pins, limits in signoff/pennar_jma_1600.limits.toml (the 1.0 limits with the
functional period at 0.625 ns). It has no RTL change. The flow lays out the 1.1 netlist again with
SLVT cells allowed to every stage's repair, so the function, ID (0x4A4D_0204), bench, latency in
cycles and schedule are those of 1.1, and the sweep takes 25.0 million snapshots per second
against 22.0 million (doc/plan.rst, section 10). The period is the one constraint that differs: the
functional SDC reads it from `JMA_CLK_PERIOD_PS`, which the grade's make file and sign-off
configuration set, and the grade's views carry 625 ps as the SDC's own period.

A trial of the 1.1 netlist at 625 ps placed 87 ps short, with every path class 66 to 87 ps short
(runs/release_1_3.rst, section 1). Synthesis at 625 ps and its settings gained 14 ps or less, and
a pipeline stage would have been needed in every class, so the grade cures it with SLVT cells:
repair takes them where paths need them, and a recovery step gives back every SLVT cell whose
paths keep a margin, 25 ps at placement, 15 ps after the tree and 6 ps on the ECO's extracted
wires. The routed block holds 11.2% SLVT cells against the limit of 28%. Transistor-level
simulation of the kit's flops showed that the register request's synchronizer resolves with a
time constant of 21 ps on its RVT scan flops, an MTBF of hours at 625 ps, so the grade puts both
flops on SLVT cells (10 ps). The plan was reviewed before the layout (doc/design_review.rst,
section 3).

Run `speed1` ran the 1.3 configuration, signoff/pennar_jma_1600.toml, in full with `--record` at
commit 9efd084 and ended in **SIGNOFF PASS**: 29 checks passed in both modes at every corner, the
five views matched a fresh build, and the bench ran at 625 ps with 64 cycles per snapshot. Setup
at SS keeps +6.2 ps at 625 ps, hold +8.8 ps at FF, and shift setup +6.07 ns. Power at TT is 212.2
mW against 1.1's 190.1 mW, and static IR drop 0.94% on VDD and 1.25% on VSS. The project's own
checks of the 1.3 layout and their fault runs passed (`make grade-checks`, runs/release_1_3.rst,
section 5), and the layout rebuilt byte for byte in a clean clone. The release run, `rel6`, ran
the 1.3 configuration from a clean clone of the release commit 982a44e with the release bars, and
it ended in **SIGNOFF PASS** with 30 checks passed, goals and record among them: release 1.3 is
signed off (runs/release_1_3.rst, section 8). Continuous integration passed
on a clean clone of commit 2c62a61 in 37 minutes, with the released netlists and DEFs of 1.0 to
1.2 equal to their hashes.

The hand-off views of 1.3 are built by

    make grade-views

into build/pennar_jma_1600/views: GDS, LEF, Liberty at SS, TT and FF, the shift-mode Liberty at SS
and FF, netlist, SPEF and SDC. The LEF and the five Liberty files are committed in views/1.3. The
integration notes (doc/integration.rst, section 12) give what the top must change to take 1.3 in
place of 1.1: the clock, the models, the core reset of at least 36 cycles, and the same
footprint and pins as 1.0.

## Release 1.2

Release 1.2 recovers area. It has the function of release 1.1 and no RTL change: the flow lays
out the netlist of the patched 1.1 RTL again, so the ID register reads 0x4A4D_0204 and firmware
sees the same block (doc/interface.rst, section 6.5). The outline is 212.976 x 133.920 um, 28,521.7
um2, 89.9% of 1.0's die, against the target of at most 28,549 um2 (90%), with a core of exactly
1.6:1 (doc/plan.rst, section 9). The same stage scripts build it with their own settings in
flow/pennar_jma/compact: outline, region shares, a placement density of 0.77 and density caps on
the FFT and bin columns, whose sliced delay lines and SRAM gaps had routed over 80% in a first
trial (runs/release_1_2.rst, section 2). The floorplan was reviewed before the release layout was
built (doc/design_review.rst, section 2).

Run `compact1` ran the 1.2 configuration, signoff/pennar_jma_compact.toml, in full with
`--record` at commit eae1ce9 and ended in **SIGNOFF PASS**: 29 checks passed in both modes at every
corner, the goal `die_area_um2` held (28,521.7 against 28,549) beside the locked limits, and the
five views matched a fresh build. The setup margin at SS is +2.8 ps against 1.0's +3.1 ps, now on
the DGD phase CORDIC of the Jones unit, and hold keeps +10.0 ps at FF. Every region routed between
73.9 and 77.8%, and the project's own checks of the 1.2 layout and their fault runs passed
(`make compact-checks`, runs/release_1_2.rst, section 4).

The release run, `rel5`, ran `make release` from a clean clone of commit 00f33ba on an empty build
folder. It rebuilt the three layouts (1.0 and 1.1 identical to before, 1.2 identical to run
compact1's), the project's own checks of all three layouts and their fault runs passed, and the
configurations with the release bars ended in **SIGNOFF PASS** for 1.0 (30 checks passed) and for 1.2 (30 checks passed, goals and record among them, within 2% of runs/signoff.csv). Release 1.2 is signed off, release commit 00f33ba. The 1.1
configuration did not finish: `make release` then ran the three configurations side by side at
two jobs each, and the machine ran out of memory 16 minutes in, when the kernel killed the 1.1
run's process (15.4 GB). 1.1 therefore has no verdict from this run and stays signed off by
release run rel3 (commit 08924d7), whose inputs the 1.1 layout rebuilds to byte for byte. `make
signoff` and `make release` now run the 1.0 and 1.2 configurations side by side and the 1.1
configuration after them; that order has not yet been run as a whole. Details are in
runs/release_1_2.rst, section 8.

The hand-off views of 1.2 are built by

    make compact-views

into build/pennar_jma_compact/views: GDS, LEF, Liberty at SS, TT and FF, the shift-mode Liberty at
SS and FF, netlist, SPEF and SDC. The LEF and the five Liberty files are committed in views/1.2,
beside those of 1.0 and 1.1, and the 1.2 configuration's rebuilt check holds them. The integration
notes (doc/integration.rst, section 11) give the 1.2 outline, pin rules, supply straps and spares,
and what the top must change to take 1.2 in place of 1.1.

## Release 1.1

Release 1.1 changes two register fields and nothing else (doc/interface.rst, section 6.5).
COUNT_FLAGGED counts the summaries with any of the four alarm bits, and no longer those with only
a framing flag, and the version field of ID reads 0x02 (0x4A4D_0204). It is made as a metal-only
ECO of the routed 1.0 layout, the way a taped-out block is changed: the 1.0 RTL, bench, flow and
layout stay as they are, the RTL and bench changes are patches in eco/ that make applies to a
copy, and a scripted stage (`make eco-layout`, flow/eco/) wires four spare gates and one tie net
into the 1.0 logic and routes only the 13 nets whose pins changed (doc/plan.rst, section 8).

Run `eco1` ran the 1.1 configuration, signoff/pennar_jma_eco.toml, in full with `--record` at
commit 678684d and ended in **SIGNOFF PASS**: 30 checks passed in both modes at every corner. Its
frozen check found ports, clock tree, placement, base layers, pins, pin order, outline and the
supply layers V7, M8, V8 and M9 unchanged against the routed 1.0 DEF, and its goals held no cell
added, removed or moved and 13 nets rerouted against the 13 that the plan derives. The 1.1 routed
netlist is proved equal to the resynthesized 1.1 netlist (equiv) and to the patched RTL (rtl, and
the project's own check, `make eco-equiv-routed`). The setup margin at SS is that of 1.0, +3.1 ps on
the same path, and the paths through the new gates keep about 100 ps at SS in the flow's timing.
The record is in runs/release_1_1.rst.

The release run, `rel3`, ran `make release` from a clean clone of commit 08924d7 on an empty build
folder in 108 minutes. It rebuilt the 1.0 layout and the 1.1 ECO with their views, the project's
own checks of both layouts and their fault runs passed, and both configurations with the release
bars ended in **SIGNOFF PASS**: the 1.0 configuration with 30 checks passed and the 1.1
configuration with 31 (frozen, goals and record among them), each within 2% of runs/signoff.csv.
Release 1.1 is signed off, release commit 08924d7 (runs/release_1_1.rst, section 7). An earlier
attempt from a clean clone of 7fb4a1b was stopped after 30 minutes, because `make release` had
started the 1.1 configuration before the patched sources and their synthesis existed; 08924d7
builds them first.

The hand-off views of 1.1 are built by

    make eco-views

into build/pennar_jma_eco/views: GDS, LEF, Liberty at SS, TT and FF, the shift-mode Liberty at SS
and FF, netlist, SPEF and SDC. The LEF and the five Liberty files are committed in views/1.1, beside
those of 1.0, and the 1.1 configuration's rebuilt check holds them. The shift-mode models time
`scan_in`, `scan_out` and `scan_en` against both clocks (doc/integration.rst, section 4.1), and the
integration notes list the spares that 1.1 took and the groups left for the next change.

## Release 1.0

Release 1.0 is the layout that the flow builds from commit 92c8d87 on. Run `full9` of the sign-off
command judged it at commit 6192918 with `--record` and ended in SIGNOFF PASS: all 29 checks that
apply passed in both modes, `func` and `shift`, at the slow, typical and fast corners, under the
completed limits (the outline goal and the port budgets of the functional ports in both modes).
The checks that do not apply are frozen, antenna (the kit has no antenna rules), levels, faults and
record (the run wrote runs/signoff.csv). signoff/pending is empty.

The release run, `rel2`, ran `make release` from a clean clone of commit 2d4365e on an empty build
folder. The flow rebuilt the same layout, the project's own checks and their fault runs passed, and
the sign-off command with the release bars ended in **SIGNOFF PASS** with 30 checks passed, its
figures within 2% of runs/signoff.csv (runs/fourth_signoff.rst, section 6). Release 1.0 is signed
off. Continuous integration passed on a clean clone of the same commit in 20 minutes.

The hand-off views are built by

    make views

into build/pennar_jma/views: the GDS, the LEF abstract, Liberty at SS, TT and FF, the final
netlist, the SPEF and the SDC of both modes. The LEF and the three Liberty files are also committed
in views/, and sign-off's rebuilt check holds them equal to a fresh build. doc/integration.rst tells
the top how to use them: layers, pins and obstructions, what the models carry, clocks and resets,
the supply contact rule, the scan chains and the 48 groups of spare cells.

RTL freeze is declared: no RTL file changed since the first full pass, and later RTL changes need
a reason from a report, a review or a failing test.

Closed: specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
bit-exact reference model (model/), the whole RTL at full size (rtl/), the self-checking
testbench (tb/), unit testbenches (tests/unit/), constraints for the `func` and `shift` modes
(constraints/), the flow to GDS (flow/) with scan, slice placement, the planned clock tree,
spare cells and an ECO on extracted parasitics, the hand-off views, and the project's own checks
(scripts/, tb/, tests/formal/, flow/clock_tree.mk). Each own check runs with a fault that must
fail: the floorplan, pins and macros, the chain hops, the spare cells, the slices, SLVT share and
utilization, the routed-database gate, insertion delay and skew, scan shift through all 16 chains,
control outputs after each reset, the unit clock gates while the block idles, the LEF abstract,
and the unit proofs of the surviving mutants.

Open:
- Equivalence of the routed netlist by the project's own checker is proved only on a copy in
  which the tree's 20 copies of unit gates and 14 always-enabled gates stand as buffers, after a
  structural check of their enables and clocks (scripts/fold_tap_gates.py). The netlist as
  routed, gates included, ends without an answer in every job tried (tools/README.rst). The
  sign-off command's own equiv and rtl checks pass on the routed netlist.
- Setup at SS has 3.1 ps to spare in sign-off, held by the fit phase CORDIC's angle sum, with the
  DGD arithmetic 1.4 ps behind it (five worst paths by class in runs/fourth_signoff.rst). The
  flow's extraction reads more wire capacitance than sign-off's, so its routed setup (+1.0 ps) and
  the SS model's minimum period (708.0 ps) are pessimistic against sign-off.
- Four control mutants survive the bench (95, 99, 101, 110). No input sequence shows 95, 99 or
  110 at a port under the plan's schedule, and `make mutant-proofs` proves this at unit level
  (review table, R3-4 and R3-5). 101 holds FFT pipe 2's clock gate open, which costs idle clock
  power. `make gate-sim` catches it, and a unit lemma shows that no work is in flight when the
  gate closes, but that it changes no port is not proved (R3-6). The gate checker reads enables
  inside the design, so sign-off's rules do not allow it as an extra bench. A core reset shorter
  than the specified 32 cycles is outside these arguments.
- The capture writers have no clock gate, unlike the first plan (review table, R3-3).
- The DRC deck runs on 69 of the die's 345 windows in each sign-off run.
- The Liberty models of 1.0 hold the functional mode alone; those of 1.1 add the shift mode.
  `scan_en` carries the setup of the clock gates' test enables (757 ps at SS), so the top must hold
  it at 0 by case analysis in the functional mode.
- The DEF and netlist carry no dont_touch for the spare cells; an ECO flow must set it again, as
  the 1.1 stage does.
- Release 1.1: the paths through the new gates are timed in the flow's extraction only (about
  100 ps at SS); sign-off passed every path but reports only the worst. The project's own
  equivalence check could not show the routed 1.0 netlist different from the 1.1 RTL within 6
  minutes, and on a first, wrong wiring of bit 9 it was still open after 28 minutes, where
  sign-off's equiv check found it; its fault run uses an inverted register input instead.
- Release run rel5 gave the 1.1 configuration no verdict (killed out of memory with three runs side
  by side); 1.1 stays signed off by rel3.
- The register request's synchronizer of releases 1.0 to 1.2 stands on RVT scan flops, whose
  resolution time constant at SS is 21 ps (run tau1): its MTBF under back-to-back register
  accesses is about 8 days at SS, 100 C. Those releases stay as released; 1.3 puts the two flops
  on SLVT cells (doc/plan.rst, 10.7).
- Release run rel6 (clean clone, release commit 982a44e) rebuilt the four layouts, found the
  released files equal to their hashes and passed the own checks of all four layouts. It stopped
  the 1.0 and 1.2 configurations after 52 minutes (every check so far passed) to run the 1.3
  configuration alone at the release bars within the session, and did not run 1.1, so the order
  of `make release` in two pairs has not run to its end (runs/release_1_3.rst, section 8). 1.0,
  1.1 and 1.2 keep the release-bar verdicts of rel5 and rel3 on files that rebuild byte for byte.
- Release 1.3: the testbench applies 32 cycles of core reset where the grade needs 36, and an RTL
  simulation has no metastable sample, so the case that sets the length is not exercised. The
  bin column routed at 79.2%, 0.8 points under the 80% limit. The MTBF rests on SPICE simulation
  of the kit's cell netlists with the slave latch not simulated. The own equivalence check runs on
  the folded copy, as for 1.0 to 1.2.
- Release 1.2: the setup margin at SS is +2.8 ps, 0.3 ps below 1.0's, on the DGD phase CORDIC.
  The Jones region and the bin column stand at 77.1 and 77.8% against the 80% limit, so a later
  change that adds logic there has little room. The sign-off DRC deck ran on 62 of the die's 308
  windows. The own equivalence check of the routed 1.2 netlist runs on the folded copy, as for
  1.0. The figures of the trial runs come from the flow's timing and the cell check only.
- The 1.0 bench's result monitor fails the `resets` test at seed 20 (one of 20 seeds tried), on a
  core reset that drops `res_valid` under a held `res_ready`, which the interface allows. The listed
  seed passes, and the frozen 1.0 bench keeps the fault.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function groups (lock, design, bench, coverage, mutants) and the
unit proofs of the surviving mutants beside the layout flow through detailed routing, ECO and GDS
(about 7 minutes at 8 threads), then the routed-database gate against signoff/pending, the
floorplan, spare cell, slice, cell and clock tree checks with their fault runs, the early sign-off
run on the placed DEF, the equivalence check of the routed netlist with its fault runs, the scan
shift and reset simulations of the final netlist, the clock gate check on the RTL, the hand-off
views with the abstract check, and a picture. For release 1.1 it then runs the patched bench with
its fault runs, the ECO stage on the routed 1.0 database, the equivalence of the routed 1.1 netlist
with its fault run, and the spare and floorplan checks of 1.1. Beside the 1.0 flow it builds the
1.2 layout through detailed routing and its ECO stage at four threads, with the routed-database
gate, the early sign-off run on its placed DEF, and its floorplan, slice, spare and cell checks
with their fault runs. For release 1.3 it runs the grade configuration's lock, design and bench
items, and builds the 1.3 layout through detailed routing and its ECO stage at four threads with
the routed-database gate, the early sign-off run on its placed DEF and its floorplan, slice, spare
and cell checks. Last it compares the released netlists and DEFs of 1.0 to 1.2 with their hashes
in runs/release_hashes.txt, with a fault run. It took 37 minutes on a clean clone of commit
2c62a61, beside a sign-off run. `make signoff` rebuilds the 1.0, 1.2 and 1.3 layouts side by side
to GDS with their views, then the 1.1 ECO and its views, compares the released files with their
hashes, and runs the four sign-off configurations in two pairs at two jobs each, 1.0 with 1.2 and
then 1.1 with 1.3, with the project's own checks of each pair's layouts beside them
(build/signoff/own_checks.log); `make release` does the same with the release bars. Other targets
are listed by `make help`.

The project needs the machine's `signoff` command (the sign-off), Verilator, OpenROAD, KLayout,
ImageMagick, Yosys with SymbiYosys for the unit proofs, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The
synthesis, layout, simulation and equivalence tools, their versions and the steps each runs are
listed in tools/README.rst. `build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `pennar_jma` |
| tb/ | top-level testbench, netlist simulations, simulation models of the kit's SRAMs and clock gate |
| tests/ | unit testbenches (unit/), unit proofs of the surviving mutants (formal/) and vectors written by the project's generators (cases/) |
| model/ | bit-exact reference model, generators, floating-point comparison |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | layout flow: Tcl library, stage scripts and settings, make includes; flow/eco/ the 1.1 ECO stage; flow/pennar_jma/compact/ and flow/compact.mk the 1.2 layout; flow/pennar_jma/grade_1600/ and flow/grade.mk the 1.3 layout |
| scripts/ | floorplan, cell, slice, abstract and routed-database checks, view finishing, hashes of the released files, failing endpoints by class, flop resolution time constant |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and recorded sign-off figures |
| doc/ | specification, interface, review table, integration notes |
| views/ | LEF abstract and Liberty models of release 1.0 (`make views-release`), of release 1.1 in views/1.1 (`make eco-views-release`), of release 1.2 in views/1.2 (`make compact-views-release`) and of release 1.3 in views/1.3 (`make grade-views-release`) |
| eco/ | release 1.1: RTL and bench patches, design file, make includes of the ECO and its bench |
| grade/ | release 1.3: design file of the 1.6 GHz grade (the 1.1 sources and bench at 625 ps) |
| tools/ | tool command lines, synthesis script, hooks, tool notes |
