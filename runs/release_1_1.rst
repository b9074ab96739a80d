=============================================
Run record: release 1.1, a metal-only ECO
=============================================

1. Change
=========

Release 1.1 changes two register fields (specification, section 8;
interface, section 6.5). COUNT_FLAGGED counts the summaries with any of the
four alarm bits, and no longer those with only a framing flag, and the
version field of ID becomes 0x02 (0x4A4D_0204 at four pipelines). The 1.0
RTL, bench, flow and layout stay as they are: eco/rtl.patch and
eco/bench.patch are applied to a copy of rtl/, tb/, model/ and tests/ in
build/pennar_jma_eco/src, and ``make eco-layout`` changes a copy of the
routed 1.0 database (``flow/eco/metal_eco.tcl``).

The stage reads the routed 1.0 database, finds the 48 spare groups by their
names, lifts their dont_touch for the edits and sets it again on every
spare gate, tie cell and tie net afterwards, since neither DEF nor netlist
carries it. It takes for each join the nearest group that has the cells,
moves the pins below, destroys the wiring of every net whose pins changed,
and routes those nets again on M2 to M7 (M1 at the pins) in an incremental
global and detailed route. It then writes the 1.1 database, DEF, netlist
and SPEF, and the GDS is merged as for 1.0. The stage takes 30 s at 8
threads.

2. Spares and nets
==================

The table lists the cells that the change took. Both groups lie about 10
um from the logic that they join.

=======================  ========  ======================================
Spare                    Cell      Output and load
=======================  ========  ======================================
spare_jones_19_nor2_0    NOR2x1    eco_flagged_alarm, into the inverter
spare_jones_19_inv_0     INVx2     eco_flagged_hold, u_regs._1248_ B, C
spare_jones_23_nor2_0    NOR2x1    eco_id_bit9_n, into the inverter
spare_jones_23_inv_0     INVx2     eco_id_bit9, u_regs._1652_ B2
spare_jones_23_low_0     TIELOx1   spare_jones_23_low, u_regs._1241_ D
=======================  ========  ======================================

The next table gives every pin that moved, from the stage's edit table
(build/pennar_jma_eco/metal_eco_edits.tsv).

=========================  ===================  ===================
Pin                        From                 To
=========================  ===================  ===================
spare_jones_19_nor2_0/A    spare_jones_19_low   _0218_ (QN of alarm 3)
spare_jones_19_nor2_0/B    spare_jones_19_low   net978 (QN of written, buffered)
spare_jones_19_inv_0/A     spare_jones_19_low   eco_flagged_alarm
u_regs._1248_/B            u_regs._0302_        eco_flagged_hold
u_regs._1248_/C            u_regs._0303_        eco_flagged_hold
spare_jones_23_nor2_0/A    spare_jones_23_low   u_regs._0771_
spare_jones_23_nor2_0/B    spare_jones_23_low   u_regs._0634_
spare_jones_23_inv_0/A     spare_jones_23_low   eco_id_bit9_n
u_regs._1652_/B2           u_regs._0771_        eco_id_bit9
u_regs._1241_/D            u_regs._0344_        spare_jones_23_low
=========================  ===================  ===================

Thirteen nets changed their pins, the count that the specification derives
(section 8.3): the four new outputs, the two summary nets and the gated ID
decode that gained a NOR2 input, the bit 9 multiplexer and the bare ID
decode that moved or lost a pin, the two AO21 outputs left without loads,
and the two tie nets. The router reported two violations after its first
pass and none after the second. A comparison of the DEF with 1.0's showed
the components, pins, vias and special nets unchanged and exactly those
13 nets rewired.

The first wiring took the bare ID decode (``u_regs._0344_``) into bit 9.
Sign-off's equiv check found bit 9's next state differing from the
resynthesized netlist: bit 9's multiplexer also carries the result window,
so the bare decode would set the bit on a result read whose address field
is 0. The decode ANDed with the register read (``u_regs._0634_``), which the
upper ID bits already use, mended it at one more rerouted net.

3. Timing of the new gates
==========================

The flow's extracted timing is unchanged by the edit: setup WNS +1.0 ps at
SS and hold WNS +11.1 ps at FF, as for 1.0. The table gives the worst path
through each new gate in the flow's own extraction, setup at SS and hold
at FF (build/pennar_jma_eco/metal_eco_paths.txt).

========================  ======  ===========================  ==============================  ========
New gate                  Corner  Start                        End                             Slack
========================  ======  ===========================  ==============================  ========
spare_jones_19 pair       SS      u_summary.sum_written        u_regs.count_flagged[9]         +165.3 ps
spare_jones_19 pair       FF      u_summary.sum_alarms[3]      u_regs.count_flagged[2] (hold)  +97.4 ps
spare_jones_23 pair       SS      u_regs.cmd_addr[0]           u_regs.xrdata[9]                +99.8 ps
spare_jones_23 pair       FF      u_regs.count_analyzed[9]     u_regs.xrdata[9] (hold)         +100.6 ps
========================  ======  ===========================  ==============================  ========

The paths through the new gates keep about 100 ps of setup at SS, far from
the block's worst path, which the change does not touch.

4. Own checks of 1.1
====================

``make eco-checks`` runs the project's checks on the 1.1 sources and
layout. Each passed, and each fault run failed as it must.

==============================  ============================================================
Check                           Result on 1.1
==============================  ============================================================
Bench on the 1.1 RTL            12 of 12 runs pass; the new tests ``flag_count`` and
                                ``id_reset`` ride in the malformed and resets runs
Bench fault runs                the 1.1 bench fails on the 1.0 RTL and netlist in exactly the
                                new checks (flags without alarms, ID after each reset); the
                                1.0 bench fails on the 1.1 RTL and netlist (ID, COUNT_FLAGGED)
Register unit bench             12 of 12 pass; on the 1.0 register file 278 checks fail, each
                                on ID or COUNT_FLAGGED
Cells, slices, floorplan        pass; the spare check reads the ECO's edit table, and fails on
                                a table short of one spare and on an open input of a used one
Routed-database gate            pass, 0 router violations, setup +1.0 ps, hold +11.1 ps
Clock tree (routed database)    insertion 291.5 ps, skew 43.2 ps at SS; 192.0 and 20.6 ps at FF
Scan shift                      16 of 16 chains of 1.0 shift through the 1.1 netlist
Reset simulations               control outputs known after every reset, RTL and netlist
Equivalence, routed netlist     EQUIVALENT to the patched RTL in 2 minutes (folded copy);
                                exit 1 with an inverter before bit 9's hold register
Shift-mode models               arcs and reach pass at SS and FF; a model without the setup of
                                ``scan_en`` against ``reg_clk`` fails
==============================  ============================================================

5. Sign-off of 1.1
==================

Run ``eco1`` ran the 1.1 configuration (signoff/pennar_jma_eco.toml) in
full with ``--record`` at commit 678684d, at four jobs beside other work,
in 79 minutes.

::

    PASS  frozen       11 of 11 items passed, 825 s
    PASS  equiv        6 of 6 items passed, 564 s
    PASS  rtl          6 of 6 items passed, 3490 s
    PASS  slack        36 of 36 items passed, 1581 s
    PASS  mutants      2 of 2 items passed, 4717 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13
    SIGNOFF PASS pennar_jma_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found no change in ports, clock tree, placement, base
layers, pins, pin order or outline, and none on V7, M8, V8 and M9. The
goals held no cell added, removed or moved and 13 nets rerouted against
the plan's 13. The table compares the sign-off figures of 1.0 (run
full9) and 1.1 (run eco1).

=====================================  ===================  ===================
Figure                                 1.0 (full9)          1.1 (eco1)
=====================================  ===================  ===================
Setup, func at SS                      +3.1 ps              +3.1 ps (3.087)
Hold, worst (FF)                       +10.8 ps             +10.8 ps (10.833)
Setup, shift at SS                     +5.95 ns             +5.95 ns
Placed cells                           123,275              123,275
Cell area                              19,436.5 um2         19,436.5 um2
Wire length                            472,338 um           472,415 um
Vias                                   1,027,621            1,027,672
Power at TT                            190.1 mW             190.1 mW
IR drop VDD, VSS                       0.87%, 1.14%         0.87%, 1.14%
Clock latency at SS, skew              271 ps, 41.0 ps      271 ps, 41.0 ps
Worst slew                             0.219 ns             0.219 ns
Router violations, DRC deck            0, 0                 0, 0
Lines, branches                        99.8%, 99.1%         99.8%, 99.1%
Mutants, all and control               30 of 30, 16 of 20   30 of 30, 16 of 20
=====================================  ===================  ===================

The setup margin is that of 1.0: the worst path is still the fit phase
CORDIC's angle sum, which the change does not touch, and the paths
through the new gates keep about 100 ps (section 3). The same four
control mutants survive as in 1.0 (95, 99, 101 and 110), in modules and
logic that the change leaves alone, so the unit proofs and arguments of
the review table, R3-4 to R3-6, hold for 1.1 unchanged. The command set
mutant 106, the result read request of ``jma_regs`` held at 1, aside
under its rules for SRAM reads (mutants/mutants.csv of the run).

6. Not checked
==============

- The slacks of section 3 come from the flow's extraction, which reads
  more wire capacitance than sign-off's. Sign-off's slack check passed
  every path of both modes at every corner, but its reports list the
  worst paths only, and the paths through the new gates were not
  reported from sign-off's parasitics.
- The project's own equivalence check of the routed 1.0 netlist against
  the 1.1 RTL, a real difference, was still open when it was stopped
  after 6 minutes. The fault run uses an inverter before bit 9's hold
  register instead, which fails in 3 minutes.
- The first, wrong wiring of bit 9 (section 2) was found by sign-off's
  equiv check, which compares next states. The project's own check, which
  compares from reset, was still open after 28 minutes on it: the
  difference needs a result read at address field 0, which the port's
  handshake may never produce, so that check cannot be relied on to find
  such a fault.
- The 1.0 bench's result monitor takes a core reset that drops
  ``res_valid`` under a held ``res_ready`` as a withdrawn beat, which the
  interface allows. It fails the 1.0 ``resets`` test at seed 20 (one of 20
  seeds tried on the 1.0 RTL). The listed seed 9 passes. The bench is
  frozen with 1.0, and the new ``id_reset`` test keeps ``res_ready`` high.
- The DRC deck ran on 69 of the die's 345 windows, as for 1.0.

7. Release run
==============

Run ``rel3`` ran ``make release`` from a clean clone of commit 08924d7 on
an empty build folder, in 108 minutes at eight threads for the flow and
three jobs for each configuration. It rebuilt the 1.0 layout, its views,
the 1.1 sources, synthesis, ECO and views, then ran both configurations
side by side while the project's own checks of both layouts ran beside
them (build/signoff/own_checks.log). Every own check passed and every
fault run failed as it must. Both configurations ended in SIGNOFF PASS at
the release bars, with figures within 2% of runs/signoff.csv.

::

    PASS  frozen       11 of 11 items passed, 583 s
    PASS  mutants      2 of 2 items passed, 5826 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pennar_jma_eco: 31 passed; not applicable: antenna, levels, faults

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pennar_jma: 30 passed; not applicable: frozen, antenna, levels, faults

A first release attempt from a clean clone of commit 7fb4a1b was stopped
after 30 minutes: ``make release`` had started the 1.1 configuration
before the patched sources and their synthesis existed, and its design,
bench and equivalence checks stopped on the missing files. Commit 08924d7
builds them ahead of both configurations.
