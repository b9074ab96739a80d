=============================================
Run record: release 1.3.1, grade's core reset
=============================================

1. Change
=========

Release 1.3, the 625 ps grade, has the register request's two
synchronizer flops on SLVT but the core reset synchronizer's first flop
(``u_core_reset.meta_q``) on the RVT scan flop. At 625 ps its resolution
time at SS is 351.3 ps, which gives 14 years of MTBF at one reset a
second against the requirement of 10^6 years (doc/plan.rst, section
11.3). Release 1.3.1 swaps that one flop in place to its SLVT twin with
the flavour ECO stage of 1.1.1 and 1.2.1, on the routed 1.3 database
with the grade's period and settings (``make 1.3.1-layout``).

2. Flavour ECO
==============

The stage took 24 seconds at four threads on the build that continuous
integration run ``ci12`` had made of commit 57c67cc::

    flavour eco: u_core_reset.meta_q$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL, same footprint and pin shapes
    flavour eco: 1 cells swapped, none moved or rewired, no net routed
    setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 9.6 ps, 458584 instances, 21275.7 um2

The flow's routed timing of 1.3 reads the same line. The stage's own
reports of the swapped flop, at 625 ps, in ps:

===================================================  ========  ========
Path                                                 1.3       1.3.1
===================================================  ========  ========
first to second flop, setup at SS (t_r)              351.3     409.5
``rst_n`` to the first flop, setup at SS             540.6     555.6
out of the first flop, hold at FF (a scan hop)       31.3      15.3
===================================================  ========  ========

``make 1.3.1-sync-paths`` read every synchronizer of both databases, one
corner and mode a session. The core reset's first-to-second hold fell from
46.2 to 31.0 ps at FF and from 114.8 to 68.3 ps at SS, and the request's
paths did not change. The Liberty files differ from 1.3's only in the setup
arcs of ``rst_n`` against ``clk`` (up to 15.3 ps less at SS and 6.2 ps at
FF), every other arc within 0.05 ps, and the LEF is equal byte for byte.

3. MTBF
=======

``make 1.3.1-sync-mtbf``::

    release  synchronizer         first flop            tau ps   t_r ps clock ps  toggles/s  MTBF years tau for 1e6 y
    1.3.1    u_regs.u_xreq_sync   SDFHx1_ASAP7_75t_SL     10.2    509.5      625   5.71e+07     2.9e+08        11.5 ps
    1.3.1    u_port.u_xack_sync   SDFHx1_ASAP7_75t_R      21.4   4670.4     5000   5.71e+07     1.8e+82       109.4 ps
    1.3.1    u_core_reset         SDFHx1_ASAP7_75t_SL     10.2    409.5      625   2.00e+00     4.5e+11        15.1 ps
    1.3.1    u_port_reset         SDFHx1_ASAP7_75t_R      21.4   4672.9     5000   2.00e+00     5.7e+89       183.2 ps
    4 synchronizers, 0 below 1e+06 years

The fault run on 1.3's table fails on the core reset at 14 years, as it
must. With ``--tau-scale 1.3`` the core reset keeps 4.3 x 10^7 years, but
the request, which the swap does not touch, falls to 2.8 x 10^3 years
(6.9 x 10^4 at 1.2). Its margin against an error of tau is 13%, against
29% for the request of 1.1.1 at 709 ps.

4. Sign-off
===========

Run ``fix131`` ran signoff/pennar_jma_1_3_1.toml in full with
``--record`` at commit 361974e, at eight jobs, in 27 minutes. A first call
with both ``--release`` and ``--record`` was refused by the command, since
a release run compares with the record::

    PASS  frozen       24 of 24 items passed, 483 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS pennar_jma_1_3_1: 30 passed; not applicable: antenna, levels, faults, record

=================================  ====================  ====================
Figure                             1.3 (speed1)          1.3.1 (fix131)
=================================  ====================  ====================
frozen                             (none)                24 of 24 items
cells added, removed, moved        (new layout)          0, 0, 0
cells resized (goal 1)             (new layout)          1
nets rerouted (goal 0)             (new layout)          0
setup at SS                        +6.2 ps               +6.2 ps
hold, worst (FF)                   +8.8 ps               +8.8 ps
shift setup at SS                  +6.07 ns              +6.07 ns
clock arrival SS, TT, FF           257, 204, 176 ps      257, 204, 176 ps
skew                               41.1 ps               41.1 ps
power at TT                        212.2 mW              212.2 mW
static IR drop, VDD and VSS        0.94%, 1.25%          0.94%, 1.25%
router, DRC, LVS                   0, 0, pass            0, 0, pass
rebuilt views                      6 of 6                6 of 6
=================================  ====================  ====================

The worst hold stays on an FFT scan hop that the swap does not touch; the
hop out of the swapped flop has 15.3 ps in the flow's timing. The run
wrote 14 figures to runs/signoff.csv. While the run was in its DRC step a
views build in the same folder merged the GDS again (the rebuild that the
next section cures); the DRC had cut its windows and LVS had read the GDS
before, so the release run below repeats the whole sign-off on a clean
build.

5. Own checks
=============

``make 1.3.1-checks`` ran every own check of the layout with its fault
run: cells and SLVT share (13,908 SLVT of 124,470 logic cells, 11.2%),
regions (56.9 to 79.2%), slices, floorplan, pins and spares with the
grade's settings, the routed-database gate, the clock tree at every
corner, scan shift through all 16 chains, the reset simulations on the RTL
and the routed netlist, equivalence of the routed netlist with the 1.1 RTL
on the folded copy, the shift-mode models, the synchronizer check, the
swap check, the MTBF check and the GDS comparison with 1.3's::

    pass: 458584 components, 1 on their SL twins, every other cell, place and orientation as in the start layout
    pass: build/pennar_jma_1_3_1/final.gds differs from build/pennar_jma_1600/final.gds only in 1 instances swapped for their SL twins, on layers 97/0 of the twins

All passed, and every fault run failed as it must. The synchronizer
check's fault run first put the request's first flop back on RVT, which
1.3.1 does not swap; it now puts the release's own flop back (finding
R15-6). During the first views build the floorplan stage ran again in the
1.3.1 folder and the GDS and views were built twice, the rebuild that the
README listed for incremental builds. Make walked the final DEF's
prerequisites despite ``-o`` on it and found the copied floorplan DEF
without its stamps. The folder's make now leaves the stage rules out
(``FLOW_FROZEN``, commit 9550383), and the second run of ``make
1.3.1-checks`` took 5.3 minutes with no stage, GDS or view rebuilt.

6. Release run
==============

Release run ``rel9`` ran ``make release`` in a clean clone of commit
72eee81 (1.3.1 supported, the folders' stage rules left out, the documents
of 1.3.1) with an empty build folder and an empty home, on the same
machine with nothing else running. The layouts step rebuilt the seven
layouts with their GDS and views in 13 minutes, and the eighteen released
files equalled their hashes, the 1.3.1 final DEF and routed netlist among
them, with the fault run failing as it must. The three supported
configurations then ran one after another at eight jobs with the release
bars, the own checks of all seven layouts beside them::

    02:06 sign-off of pennar_jma_1_1_1
    SIGNOFF PASS pennar_jma_1_1_1: 31 passed; not applicable: antenna, levels, faults
    02:36 sign-off of pennar_jma_1_2_1
    SIGNOFF PASS pennar_jma_1_2_1: 31 passed; not applicable: antenna, levels, faults
    03:05 sign-off of pennar_jma_1_3_1
    SIGNOFF PASS pennar_jma_1_3_1: 31 passed; not applicable: antenna, levels, faults
    release took 90 minutes after the layouts

The own checks passed, 91 fault runs reporting their failure as they
must, and ``make release`` ended with exit status 0 after 104 minutes in
all. No
synthesis or floorplan log stands in the three flavour ECO folders. The
goals of 1.3.1 read cells added, removed and moved 0, resized 1 (at least
and at most 1) and nets rerouted 0, frozen passed 24 of 24 items, and the
record check compared the figures with those of fix131 (16 of 16). The
figures equal fix111, fix121 and fix131: setup +3.1, +2.8 and +6.2 ps at
SS, hold +8.7, +9.3 and +8.8 ps, power 190.1, 189.9 and 212.2 mW.

7. Not checked
==============

- The 20 seeds of the resets test run on the 1.1.1 and 1.2.1 routed
  netlists, not on 1.3's or 1.3.1's; the reset simulations of the own
  checks and sign-off's gatesim items run on the 1.3.1 netlist.
- Tau was fitted at SS only, without local variation or supply noise, and
  the reset synchronizers' MTBF assumes one reset a second.
