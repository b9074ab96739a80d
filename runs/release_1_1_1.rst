=====================================================
Run record: releases 1.1.1 and 1.2.1, synchronizers
=====================================================

1. Synchronizers
================

Releases 1.0 to 1.2 have the register request's synchronizer and the
first flop of the core reset's synchronizer on RVT scan flops. Run
``sync111`` read the timing of every synchronizer on each routed
database, one corner and mode a session (``make sync-paths``), and
``scripts/sync_mtbf.py`` turned the resolution times into MTBF at SS with
the time constants of run ``tau2``. The table gives the synchronizers of
the clk domain before and after the swap; the acknowledge's and the port
reset's have 4.7 ns to resolve and stay above 10^80 years.

===========  ======================  ==========  ========  ===================
Release      Synchronizer            First flop  t_r       MTBF at SS
===========  ======================  ==========  ========  ===================
1.0, 1.1     request, 709 ps         RVT         525.7 ps  17 hours
1.1.1        request, 709 ps         SLVT        584.4 ps  5.0 x 10^11 years
1.2          request, 709 ps         RVT         532.7 ps  24 hours
1.2.1        request, 709 ps         SLVT        590.8 ps  9.4 x 10^11 years
1.3          request, 625 ps         SLVT        509.5 ps  2.9 x 10^8 years
1.0, 1.1     core reset, 709 ps      RVT         368.7 ps  36 years
1.1.1        core reset, 709 ps      SLVT        412.9 ps  7.1 x 10^11 years
1.2          core reset, 709 ps      RVT         331.1 ps  6 years
1.2.1        core reset, 709 ps      SLVT        390.3 ps  7.8 x 10^10 years
1.3          core reset, 625 ps      RVT         351.3 ps  14 years
===========  ======================  ==========  ========  ===================

The request toggles 5.7 x 10^7 times a second at the handshake's limit and
each reset twice a second at one reset a second. The core reset's first
flop was found short while the table was made: it stands beside ``rst_n``
in the south-west corner, 116 to 135 um from its second flop, and its
path carries 180 to 280 ps of wire and a repair buffer at SS. It misses
the requirement of 10^6 years on RVT in every release, so the two new
releases swap it with the request's two flops. Run ``tau3`` measured the
slave latch's time constant with an early falling clock edge: 7.5 to 8.9
ps on the SLVT scan flop, 9.3 to 10.7 ps on LVT and 17.1 to 17.5 ps on
RVT, each at or below its master's.

2. Flavour ECO
==============

``flow/pennar_jma/flavour_eco.tcl`` reads the routed database of 1.1 or
1.2 with its final parasitics, finds the flops by name, compares the old
and new masters' size, site, pin shapes and obstructions (the implant
layers aside), swaps them, and checks that every instance kept its place,
orientation and nets. It then writes the database, DEF and netlist, and
extracts the parasitics anew. Both stages took about a minute at four
threads::

    flavour eco: u_core_reset.meta_q$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL, same footprint and pin shapes
    flavour eco: u_regs.u_xreq_sync.meta_q$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL, same footprint and pin shapes
    flavour eco: u_regs.u_xreq_sync.sync_q$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL, same footprint and pin shapes
    flavour eco: 3 cells swapped, none moved or rewired, no net routed

The first attempt stopped at the footprint check, since the twins' LEF
obstructions differ on the implant layers (RVTN against SLVTN), which are
the flavour itself; the check now compares those shapes without their
layer's flavour. A first setting put only the request's two flops on LVT,
before the core reset's figure and the margin against tau were known.

The final DEF of each release differs from its start layout's in three
component lines, the masters of the three flops, and the routed netlist
in three cell names. The flow's routed timing, every path at SS and FF:

============  ===============  ===============  ===============  ===============
Figure        1.1              1.1.1            1.2              1.2.1
============  ===============  ===============  ===============  ===============
Setup WNS     +1.0 ps          +1.0 ps          +0.4 ps          +0.4 ps
Hold WNS      +11.1 ps         +8.9 ps          +10.9 ps         +9.3 ps
Instances     458,963          458,963          355,051          355,051
============  ===============  ===============  ===============  ===============

3. Paths that the swap changed
==============================

The flow's timing of the paths that the faster flops change, before and
after, in ps (``make 1.1.1-sync-paths``, ``make 1.2.1-sync-paths``):

=================================================  ========  ========  ========  ========
Path                                               1.1       1.1.1     1.2       1.2.1
=================================================  ========  ========  ========  ========
request, first to second flop, hold at FF          32.1      19.4      35.4      23.1
request, first to second flop, hold at TT          49.8      27.6      53.6      31.8
request, first to second flop, setup at SS (t_r)   525.7     584.4     532.7     590.8
request, second flop's fan-out, setup at SS        106.4     154.0     89.4      140.3
request, scan hop out of the first flop, hold FF   25.1      11.5      22.2      9.3
request, scan hop out of the second flop, hold FF  24.9      10.4      29.6      14.8
core reset, first to second flop, hold at FF       75.1      63.7      91.7      76.1
core reset, first to second flop, setup at SS      368.7     412.9     331.1     390.3
core reset, scan hop out of the first flop, FF     21.0      8.9       41.3      24.6
=================================================  ========  ========  ========  ========

4. Sign-off
===========

Runs ``fix111`` and ``fix121`` ran signoff/pennar_jma_1_1_1.toml and
signoff/pennar_jma_1_2_1.toml in full with ``--record`` at commit 5fa8f68,
side by side. The first try of ``fix111`` was killed by the kernel out of
memory 9 minutes in, with both runs at six jobs and the own checks
beside them; it ran again at four jobs and took 92 minutes, ``fix121``
62 minutes at six.

::

    SIGNOFF PASS pennar_jma_1_1_1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS pennar_jma_1_2_1: 30 passed; not applicable: antenna, levels, faults, record

=================================  ====================  ====================
Figure                             1.1.1 (fix111)        1.2.1 (fix121)
=================================  ====================  ====================
frozen                             24 of 24 items        24 of 24 items
cells added, removed, moved        0, 0, 0               0, 0, 0
cells resized (goal 3)             3                     3
nets rerouted (goal 0)             0                     0
die area (goal of 1.2.1)           31,721.4 um2          28,521.7 um2
setup at SS                        +3.1 ps               +2.8 ps
hold, worst (FF)                   +8.7 ps               +9.3 ps
hold path                          core reset's first    request's first flop
                                   flop to a scan SI     to a scan SI
shift setup at SS                  +5.95 ns              +5.24 ns
clock arrival SS, TT, FF           271, 213, 181 ps      280, 219, 183 ps
skew                               41.0 ps               33.8 ps
power at TT                        190.1 mW              189.9 mW
static IR drop, worst rail         1.14%                 1.24%
lines, branches                    99.8%, 99.1%          99.8%, 99.1%
mutants, control mutants           100%, 80%             100%, 80%
router, DRC, LVS                   0, 0, pass            0, 0, pass
rebuilt views                      6 of 6                6 of 6
=================================  ====================  ====================

Against 1.1 and 1.2 the worst hold at FF fell from +10.8 to +8.7 ps and
from +10.0 to +9.3 ps, in both cases on the scan hop out of a swapped
flop, as the plan's table of the flow's timing gave (8.9 and 9.3 ps).
Setup, power, IR drop, coverage and mutants are those of 1.1 and 1.2.
Both runs wrote their figures to runs/signoff.csv.

5. Bench
========

The 1.1 bench's result monitor takes a core reset that drops
``res_valid`` while it holds a beat under back-pressure as a withdrawn
beat. The bench of 1.1.1 and 1.2.1 (erratum/bench.patch on the 1.1
bench) accepts that drop only while ``rst_n`` is low, and takes the core
reset's length from ``+core_reset_cycles`` (32 cycles, 36 for the 1.3
configuration). Run ``bench111``:

==============================================  =========================================
Run                                             Result
==============================================  =========================================
1.1 bench, 1.1 RTL, resets seed 20 (before)     BENCH FAIL at cycle 2026, the held beat
                                                withdrawn by the core reset
New bench, 1.1 RTL, resets seed 20 (after)      BENCH PASS, NOTE at cycle 2026: held
                                                result beat withdrawn by the core reset
New bench, resets seeds 1 to 20, 1.1 RTL        20 of 20 pass
New bench, resets seeds 1 to 20, 1.1.1 netlist  20 of 20 pass, seed 20 withdraws at 2026
New bench, resets seeds 1 to 20, 1.2.1 netlist  20 of 20 pass, seed 20 withdraws at 2026
New bench, every run of erratum/design.json     12 of 12 pass (4.97 s against 40 s)
Fault: ``res_valid`` dropped outside reset      10 failures, each "result beat withdrawn
under back-pressure (backpressure, seed 4)      or changed before res_ready took it"
Fault: ``+core_reset_cycles=4``                 1 failure, "core reset of 4 cycles is too
                                                short for the reset checks"
New bench, 1.3 configuration at 36 cycles       lock, design and bench pass
==============================================  =========================================

The faulted design is a copy of the 1.1 RTL whose ``res_valid`` falls from
the second cycle of a held beat while the beat's data stays. Sign-off
allows 12 bench runs, and eco/design.json has 12, so seed 20 joins the
directed test in one run, ``+test=resets,directed +seed=20``, which takes
the place of ``+test=directed +seed=8``; the directed test's cases are
fixed, and its seed changes only the port clock's phase and the stalls.
At 625 ps and 36 cycles the seed-20 run withdraws no held beat, so the
mended monitor is exercised by the 1.1.1 and 1.2.1 runs.

6. Own checks
=============

``make 1.1.1-checks`` and ``make 1.2.1-checks`` ran every own check of the
two layouts with its fault run, in 21 minutes: cells and SLVT share,
regions, slices, floorplan, pins and spares (for 1.1.1 with the 1.1
ECO's spare edits), the routed-database gate, the clock tree at every
corner, scan shift through all 16 chains, the reset simulations on the
RTL and the routed netlist, equivalence of the routed netlist with the
1.1 RTL on the folded copy, the shift-mode models, the synchronizer
flavour (three flops on SLVT, with a fault run that puts the request's
first flop back on RVT), the component swap check (only the three named
flops changed, with a fault run that swaps the acknowledge's first flop
too) and the MTBF check (every synchronizer at 10^6 years or more, with a
fault run on the start layout's table). All passed, and every fault run
failed as it must. The first try of ``1.1.1-checks-routed`` failed on the
spare cells that the 1.1 ECO took, since it ran the floorplan check
without the ECO's edit table; it now takes the table, as 1.1's checks do.
Since commit 91d0e81 the checks of each release also hold the GDS
comparison below.

GDS comparison, run ``gds1`` at commit 91d0e81 on the build of the
layouts above: ``make 1.1.1-compare-gds`` and ``make 1.2.1-compare-gds``
compare each release's GDS with its start layout's, every cell on every
layer and every instance of the top cell (scripts/compare_gds.py). Both
pass: the only differences are three top-cell instances of
SDFHx1_ASAP7_75t_R that became SDFHx1_ASAP7_75t_SL under the same
transformation, each where the final DEF places one of the three named
flops by its cell boundary, and the two cells differ only on the SLVT
implant layer (97/0). No shape of the top cell and no other cell
differs. The fault run shifts one Metal2 rail of the top cell by 9 nm in
a copy of each GDS, and the comparison fails on it with the rail's two
shapes, as it must. It took 20 seconds and 0.8 GB a layout.

7. Release run
==============

Release run ``rel7`` ran ``make release`` at the release commit 7c76250
in the clean clone in which continuous integration (run ``ci10``, commit
18f5d3e, which differs from 7c76250 in records and the README only) had
built the six layouts from an empty build folder in 30 minutes. The
layouts step then added the GDS and views in 4 minutes, and the released
files equalled their hashes. The configurations of 1.1.1 and 1.2.1
started side by side at four jobs each::

    SIGNOFF PASS pennar_jma_1_2_1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pennar_jma_1600: 30 passed; not applicable: frozen, antenna, levels, faults

Eleven minutes in, the kernel killed the 1.1.1 run's process out of
memory at 15.0 GB, with the 1.2.1 run at its own peak beside it; 1.3
started in its place. The own checks of all six layouts ran beside 1.3
and passed with every fault run. ``make release`` ended after 134
minutes with the failure of the killed run. Run ``rel7b`` then ran the
1.1.1 configuration alone at the release bars in the same clone, with the
same inputs, in 47 minutes::

    SIGNOFF PASS pennar_jma_1_1_1: 31 passed; not applicable: antenna, levels, faults

Each of 1.1.1, 1.2.1 and 1.3 was then signed off at the release bars,
with record, frozen and goals among the checks passed, but not within
one ``make release``. The recipe was changed to run the configurations
one after another at eight jobs with the own checks beside them (commit
ae7d69a), the order that run rel8 below ran as a whole. After the release the final DEFs and routed netlists of 1.1.1
and 1.2.1 joined runs/release_hashes.txt; the CI clone and the release
clone built them byte for byte equal to the sign-off runs'.

Release run ``rel8`` ran ``make release`` in a clean clone of commit
4d04421 (which differs from 7c76250 in the recipe's order, the two new
hashes and records) with an empty build folder and an empty home, on the
same machine with nothing else running. The layouts step rebuilt the six
layouts with their GDS and views in 24 minutes, and the sixteen released
files equalled their hashes, the fault run failing as it must. The three
supported configurations then ran one after another at eight jobs with
the release bars, the own checks of all six layouts beside them::

    15:59 sign-off of pennar_jma_1_1_1
    SIGNOFF PASS pennar_jma_1_1_1: 31 passed; not applicable: antenna, levels, faults
    16:54 sign-off of pennar_jma_1_2_1
    SIGNOFF PASS pennar_jma_1_2_1: 31 passed; not applicable: antenna, levels, faults
    17:36 sign-off of pennar_jma_1600
    SIGNOFF PASS pennar_jma_1600: 30 passed; not applicable: frozen, antenna, levels, faults
    release took 134 minutes after the layouts

The own checks passed with every fault run, and ``make release`` ended
with exit status 0 after 158 minutes in all. One reading of memory
during the 1.1.1 run showed 16.2 GiB held by its sign-off process. The
goals read, for both flavour releases, cells
added, removed and moved 0 (at most 0), resized 3 (at least and at most
3) and nets rerouted 0 (at most 0); 1.2.1's die 28,522 um2 against its
goal of 28,549; frozen passed 24 of 24 items in both. The figures equal
those of fix111, fix121 and speed1: setup +3.1, +2.8 and +6.2 ps at SS,
hold +8.7, +9.3 and +8.8 ps, power 190.1, 189.9 and 212.2 mW. This run
meets the release order: 1.1.1, 1.2.1 and 1.3 end in SIGNOFF PASS at the
release bars in one ``make release`` that runs to its end.

8. Not checked
==============

- Tau was fitted at SS only, without local variation or supply noise,
  and the reset synchronizers' MTBF assumes one reset a second.
- The own routed equivalence runs on the folded copy, as for 1.1 and
  1.2.
- The 1.3 configuration's bench at 36 cycles was run for lock, design
  and bench only before the release run.
- In an incremental build the synthesis and floorplan stages ran again
  in the flavour ECOs' folders when their views were built, since the
  start layout's floorplan DEF is copied there without its stamps. In
  the clean builds of rel8 they did not run again (no synthesis or
  floorplan log in those folders); the cause in the incremental case was
  not traced.
