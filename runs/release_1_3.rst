=================================================
Run record: release 1.3, the 1.6 GHz speed grade
=================================================

1. Trial at 625 ps
==================

Release 1.3 is the 1.1 block at a core clock of 625 ps at SS, in the 1.0
outline with the same pins (specification, section 10). Run ``trial11``
placed the 1.1 netlist, unchanged, in the 1.0 outline with the 1.0
settings under the 625 ps constraints: scan flops, clock gates, 5% OCV
and 21 ps of setup uncertainty, repair on LVT and RVT cells. Placed
setup came to -87.3 ps with 2,517 failing endpoints and a TNS of
-102.9 ns. The same netlist placed at +11.2 ps at 709 ps.

``flow/pennar_jma/endpoint_classes.tcl`` lists every failing endpoint of
a placed database with its worst path, and ``scripts/endpoint_classes.py``
sorts them into classes by the endpoint's register:

==================================  =========  ========  ======
Class                               Endpoints  Worst ps  Stages
==================================  =========  ========  ======
FFT twiddle multiplier              572        -85.7     14
FFT butterfly stage                 235        -87.3     17
Jones multiplier, Booth and tree    660        -86.3     17
Jones multiplier, product           53         -78.7     19
DGD CORDIC iteration                284        -75.6     18
Square root                         68         -81.3     19
Jones logarithm and scale           26         -65.8     17
Jones other                         371        -72.3     16
Fit phase CORDIC                    69         -79.0     18
Unwrap recursion                    7          -78.5     22
Fit solve multiplier                78         -75.3     17
Fit solve and moments               36         -73.3     15
Summary                             56         -69.4     15
Other                               2          -6.9      14
==================================  =========  ========  ======

Every class misses by about the same amount, 11 to 14% of the period.
Two paths show what limits them. The worst butterfly path, from
``g_fft[3].u_fft.u_stage5.out_im_q[2]`` to
``g_fft[3].u_fft.u_stage6.delay_re_q[0][13]``, is a ripple carry of 12
majority cells behind 85 ps of clock to output. The unwrap recursion,
``u_fit.u_unwrap.unwrap_n_q[0]`` to ``unwrap_n_q[21]``, is a ripple
carry of 22 stages:

::

     2    1.2   28.7   57.1   57.1 v u_fit.u_unwrap.unwrap_n_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     2    1.7   18.6   29.6  137.8 ^ u_fit.u_unwrap._0479_/Y (MAJx2_ASAP7_75t_L)
     ...
     1    0.6   16.8   28.4  641.2 ^ u_fit.u_unwrap._0726_/Y (AO221x1_ASAP7_75t_L)
                             562.7   data required time
                             -78.5   slack (VIOLATED)

2. Attempts
===========

Each attempt was judged by a placement of the whole block with the
same scripts, and its row is in runs.csv.

Synthesis. Run ``synth625`` synthesized the 1.1 RTL at 625 ps. Synthesis
reported the clock out of reach (its estimate missed by 117 ps) and
relaxed it, and the netlist had 109,375 cells against 107,860. Placed
(run ``trial_synth625``), it came to -73.0 ps with 2,227 failing
endpoints, 14 ps better than the 1.1 netlist. With synthesis asked to
rebuild hand-written adders and chains (``synth625_rebuild``) the
estimate missed by 124 ps, and with the SLVT library added
(``synth625_slvt``) by 141 ps. No synthesis setting was taken.

SLVT at placement. Run ``trial_slvt`` placed the 1.1 netlist with every
flavour's library loaded, so that repair could take SLVT cells. It
placed at +13.4 ps, 120,058 instances, with 35,591 SLVT cells, 30.5% of
the logic cells, over the 28% limit. Every class then met with 13.4 ps
or more, the unwrap recursion with 23.6 ps. A first run of this trial
had resynthesized the 1.1 netlist with SLVT cells, because the flavour
setting reached the 1.1 synthesis through make. Its figures (+20.4 ps,
31.2%) are not used; both syntheses now run with the setting unset, and
the 1.1 netlist was rebuilt and equals its release hash.

SLVT recovery. Repair takes SLVT cells on every path that it shortens.
``recover_slvt`` (flow/lib/threshold.tcl) gives each SLVT logic cell,
most slack first, its LVT twin, and keeps the swap only if every path
through the cell keeps the margin, with the timer updated after each
swap. It runs in the placement and tree stages where a layout's settings
give a margin, 25 and 15 ps for the grade, and never for 1.0 to 1.2.

The table gives the attempts at placement.

==================  ===================================  =========  =========  ========
Run                 Netlist and layout                   Placed ps  Instances  SLVT
==================  ===================================  =========  =========  ========
trial11             1.1 netlist, LVT and RVT             -87.3      120,689    0
trial_synth625      1.1 RTL at 625 ps, LVT and RVT       -73.0      121,619    0
trial_s625slvt      the same, every flavour              +21.3      120,652    31.6%
trial_slvt          1.1 netlist, every flavour           +13.4      120,058    30.5%
grade placement     the same with recovery at 25 ps      +4.8       120,058    16.1%
==================  ===================================  =========  =========  ========

The grade takes the 1.1 netlist with SLVT cells and recovery, and no RTL
change: a pipeline stage in every class would have cost some 5,000
registers and a new schedule for what a sixth of the cells on SLVT
gives. The 625 ps netlist gained only 14 ps at placement, for 1.4% more
cells, and was not taken.

3. Layout
=========

The grade's layout runs the stage scripts of 1.0 with the settings in
flow/pennar_jma/grade_1600, at four threads, from the 1.1 netlist, with
every flavour's library loaded in every stage. Four layouts were built;
the table gives each stage's flow timing at SS and the SLVT share of the
logic cells of the last.

==============  ==========  ==========  ============================
Stage           Setup ps    SLVT        Step
==============  ==========  ==========  ============================
Placed          +8.2        15.5%       17,202 of 35,277 back at 25 ps
Clock tree      -28.3       21.8%       6,107 of 32,197 back at 15 ps
Global route    -34.0
Repaired        -31.8
Detailed        -22.9       23.5%
ECO             +3.4        11.2%       5,600 to SLVT, 22,402 back at 6 ps
Routed          +3.4        11.2%
==============  ==========  ==========  ============================

``grade_layout1`` (first settings) routed at -2.2 ps in the flow's final
extraction with 20.2% SLVT, after +0.3 ps in its ECO stage, and sign-off's
slack check read +3.1 ps of setup and +11.1 ps of hold at 625 ps on it.
Two own checks failed on it: the routed-database gate on the flow's
-2.2 ps, and the scan-enable check, because the repair on global-route
parasitics had rebuilt the enable's root buffer as a pair of inverters.
``grade_layout2`` kept 12 ps in hand in the ECO's repair and gained
nothing (+0.4 ps in the ECO, -2.1 ps routed).

The fourth layout swaps every path under 6 ps to SLVT on the ECO's
extraction, and then gives back each SLVT cell whose paths all keep
6 ps, which moves no wire. Its tree stage came out 28 ps short where
the first one had been 13 ps short: the request synchronizer's flops,
now SLVT from the floorplan on, moved the placement, and repair after
the tree stopped at -25 ps. The ECO stage took up the difference. The
same layout showed two more structures of repair that the project's
checks had not followed: eight flop outputs that also drive the next
scan input were rebuffered through inverter pairs. The scan-enable and
chain traces now follow inverter pairs and fail on an odd count, each
with a fault run.

The routed bin column stands at 79.2% against the 80% limit, 7 points
above the trial's placement: the hold buffers at the SRAM inputs and the
ECO's repair land there. The other regions stand at 56.9 to 72.5%.

4. Sign-off
===========

Run ``speed1`` ran the 1.3 configuration, signoff/pennar_jma_1600.toml,
in full with ``--record`` at commit 9efd084. It includes the grade's
limits and names grade/design.json, whose sources and bench are those of
1.1, with the functional mode's ``JMA_CLK_PERIOD_PS`` at 625. It ended in
SIGNOFF PASS:

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    figures: ... period_ns=0.625 setup_slack_ns=0.006181 hold_slack_ns=0.008823 ...
    SIGNOFF PASS pennar_jma_1600: 29 passed; not applicable: frozen, antenna, levels, faults, record

5. Own checks
=============

The project's own checks ran on the grade's layout with its folder and
settings (``make grade-checks``), each with its fault run, and passed:

- floorplan, pins, macros, chains and spares against the 1.0 outline,
  with the new fault runs of an inverted scan enable and an inverted scan
  hop;
- slices after legalization and routing, cells with the SLVT share
  (11.2%) and every region's utilization (56.9 to 79.2%);
- the routed-database gate (flow setup +3.4 ps, hold +9.6 ps, no router
  violation, no open net);
- the clock tree at SS (insertion 284.8 ps, skew 43.7 ps) and FF
  (190.1 ps, 24.6 ps), on the routed database with every flavour;
- scan shift through all 16 chains of the final netlist (1,404 to 1,405
  flops and 82);
- the reset simulations of 1.1 on the RTL and the grade's netlist;
- the unit clock gates while the block idles, on the 1.1 RTL and bench at
  625 ps (``make grade-gate-sim``);
- equivalence of the routed netlist with the 1.1 RTL, proved on the
  folded copy of the tree's tap gates, as for 1.0 to 1.2;
- the shift-mode models;
- the request synchronizer's two flops on SLVT cells.

6. 1.1 against 1.3
==================

The table compares the signed-off figures of 1.1 (run ``eco1``) and 1.3
(run ``speed1``), with the own checks' figures where sign-off gives none.

=========================================  ==================  ==================
Figure                                     1.1 (eco1)          1.3 (speed1)
=========================================  ==================  ==================
Period of clk, func                        709 ps              625 ps
Setup at SS                                +3.1 ps             +6.2 ps
Setup at FF                                                    +110.7 ps
Hold at FF                                 +10.8 ps            +8.8 ps
Hold at SS                                                     +30.2 ps
Shift setup at SS                          +5.95 ns            +6.07 ns
Synthesized cells                          107,846             107,846
Registers                                  21,146              21,146
Placed cells                               123,275             124,470
Cell area, um2                             19,436.5            19,503.9
Utilization, west to east                  56.2 to 72.4%       56.9 to 79.2%
SLVT share of logic cells                  1.4%                11.2%
Wire length, um                            472,415             491,663
Clock arrival SS, TT, FF                   271, 213, 181 ps    257, 204, 176 ps
Skew                                       41.0 ps             41.1 ps
Power at TT                                190.1 mW            212.2 mW
Clock power at TT                          15.5 mW             17.4 mW
Leakage at TT                              1.9 mW              2.0 mW
IR drop, VDD and VSS                       0.87%, 1.14%        0.94%, 1.25%
Latency, last tap beat to summary          287 cycles          287 cycles
Snapshots per second                       22.0 million        25.0 million
=========================================  ==================  ==================

Setup at SS is 3.1 ps above 1.1's at 84 ps less period, because the
ECO's swaps and recovery leave every path 6 ps on the flow's extraction,
which reads more wire than sign-off's. Hold at FF is 2 ps below 1.1's.
Power rose 11.6% against the clock's 13.4%, and leakage by 0.1 mW.


7. Released files
=================

runs/release_hashes.txt holds the SHA-256 of the synthesized netlist,
final DEF and routed netlist of 1.0, 1.1 and 1.2, written by
scripts/release_hashes.py from the build of release run ``rel5``. The
functional SDC now reads the period from a variable, and the flow gained
settings that are empty for them; with both, the 1.0 layout, the 1.1
synthesis and ECO and the 1.2 layout rebuilt to the same nine files, and
continuous integration on a clean clone of commit 2c62a61 compared them
and passed, with the fault run of a changed DEF failing as it must. The
hand-off SDC of 1.0 to 1.2 differs from what was released in the lines
that read the period, with the same constraints.

8. Release run
==============

Run ``rel6`` started from a clean clone of commit 2c62a61 under /work
with an empty build folder: ``make layouts`` rebuilt the four layouts
and their views. The clone was then brought to the release commit
982a44e, whose changes since are documents, records and lines of
``make help``, and ``make release`` ran on the same build folder, where
every stage stood as built. The grade's final DEF equals the one that
run ``speed1`` judged, and the nine released files equal their hashes;
the fault run of a changed DEF failed as it must.

``make release`` ran the 1.0 and 1.2 configurations side by side at two
jobs each, with the release bars, and the own checks of the 1.0, 1.1 and
1.2 layouts beside them, which passed with their fault runs. After 52
minutes the two runs had passed 14 and 15 checks and failed none, and
were stopped: the first pair would have ended near the session's end and
the second pair, with 1.3, after it. The 1.3 configuration then ran
alone at six jobs with the release bars, beside the own checks of the
1.3 layout, which passed with their fault runs. It ended in 49 minutes
in SIGNOFF PASS with 30 checks passed, goals and record among them, at
the same figures as run ``speed1`` (setup +6.2 ps at SS, hold +8.8 ps at
FF, 212.2 mW), so release 1.3 is signed off at the release bars, release
commit 982a44e:

::

    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pennar_jma_1600: 30 passed; not applicable: frozen, antenna, levels, faults

So the release order of ``make release``, two pairs at two jobs each,
has still not run to its end. Releases 1.0 and 1.2 keep the release-bar
verdicts of run ``rel5`` and 1.1 that of ``rel3``, on files that rebuild
byte for byte.

9. Not checked
==============

- The testbench applies 32 cycles of core reset, where the grade needs
  36 (plan, 10.7); an RTL simulation has no metastable sample, so the
  case that sets the length is not exercised.
- The synchronizer's MTBF rests on the time constant of the kit's SPICE
  netlists at SS with ideal ramps and a held clock (scripts/flop_tau.py);
  the slave latch's resolution after the falling edge was not simulated.
- The RVT request synchronizer of releases 1.0 to 1.2 keeps an MTBF of
  about 8 days under back-to-back register accesses at SS; those
  releases stay as released.
- The bin column routed at 79.2%, 0.8 points under the limit.
- The trial figures come from placements, the flow's timing and the cell
  check, not from sign-off.
