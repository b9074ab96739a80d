======================================
Run record: supply grid and sign-off
======================================

1. Drop at the SRAMs
====================

The first full sign-off pass failed the static IR drop alone, at 3.25% on
VDD and 3.67% on VSS against 3%. The drop lay at the SRAMs. The solver
feeds each SRAM's current into the middle of its M4 supply pins, and the
currents file showed up to 2.6 mA through a single M5-to-M8 via stack
beside a bin SRAM. Two causes add up there. The SRAM grid's M5 straps were
0.12 um wide, so each stack took one column of cuts. The M8 mesh ran at
the M9 pitch of 6.4 um, so a 6 um tall bin SRAM (``fakeram7_64x28``) was
crossed by one strap of each net at most.

Two trial layouts were judged by sign-off's power and ir checks alone,
each built by the whole flow from the same netlist:

====================================  =========  =========  ============
Grid                                  VDD drop   VSS drop   Run
====================================  =========  =========  ============
0.12 um SRAM straps, M8 at 6.4 um     3.25%      3.67%      full3
0.408 um SRAM straps, M8 at 6.4 um    1.48%      1.55%      ir_a
0.408 um SRAM straps, M8 at 3.2 um    1.00%      1.26%      ir_b
====================================  =========  =========  ============

The flow now builds the third grid. With it the worst points are a clock
buffer and a tap gate, not an SRAM. The picture shows that grid below M9
over two bin SRAMs, the SRAM straps on M5 and the M8 mesh at 3.2 um. It was
drawn by ``make doc-picture`` from the routed DEF of commit 92c8d87, whose
grid is the one built here.

.. image:: ../doc/images/grid_bins.png
   :alt: Grid over two bin SRAMs

2. Grid clean-up
================

The grid generator leaves a stack where an M8 strap only grazes the end
of an M5 strap cut short at an SRAM. Its M5 pad overhangs the strap end by
7 nm and breaks the rectangle rule: these were the router's three Rect
Only markers of the first pass, and six with the denser mesh. The floorplan
stage now drops such stacks and their fill patches after the grid is
built. The first layout with that fix failed sign-off's grid check (run
``full4``, stopped after that check): three VDD strap stubs between two
stacked bin SRAMs had hung on the dropped stacks alone. The clean-up now
drops those stubs as well, and the grid check passes.

3. Extraction
=============

The flow's own extraction read setup WNS -13.8 ps after the ECO of the
first pass where sign-off read +4.7 ps. On one routed DEF the flow's
extraction gives 209.6 pF of wire capacitance over 127,907 nets and the
sign-off extractor 194.4 pF, with the same rules, so the flow is 7.8%
pessimistic (tools/README.rst). The flow keeps that margin.

4. Runs
=======

Run ``full5`` judged the layout with the new grid. The verdict was SIGNOFF
FAIL with 27 checks passed, the drop at 1.07% (VDD) and 1.19% (VSS),
setup +4.5 ps and hold +10.5 ps. Electrical failed two ways:

===========================  =======================================  ==========
Item                         Figure                                   Class
===========================  =======================================  ==========
slew/func/SS (and 5 more)    13 pins over at SS, worst 0.464 ns at    route
                             an SI pin of the DGD delay lines
                             (limit 0.32 ns)
port_buffers                 ``scan_en`` meets two tap gates and      tree
                             their inverters with no buffer between
===========================  =======================================  ==========

The always-enabled tap gates were wired to the port's own net, and repair
had split that net so that they sat on it unbuffered. They now hang on the
scan enable's root buffer. On the next layout, sign-off's slack and
electrical checks alone (run ``se6``) found ``res_ready`` bare in the same
way, after the ECO's last slew repair. The ECO now gives any port that
meets logic other than a buffer or an inverter a buffer beside its pin,
and routes it with the other changed nets.

The slow SI pins are scan chain hops into sliced registers, driven by
repair buffers. Two causes were found. The router mends its markers in the
crowded Jones region by long detours (54 nets at three to nine times their
bounding box, one of 219 um for a 23 um hop), and some hops are long by
placement (50 um). The ECO now routes the detoured nets again on their own
(33 nets, none left detoured) and repairs slew once more after its hold
repair. Slew rounds on the extracted wires after the ECO route did not
converge: each round's buffers were routed with new detours, the pins over
the limit rose to 0.59 ns, and the third round's route left 47 markers.
A tighter detour bound (twice the box plus 20 um, 259 nets) left 14,578
markers at the start of the route and was stopped.

Run ``full6`` judged the layout that the flow builds at commit 7fd05a5,
with the slew items listed in signoff/pending. From its report:

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 943 s
            fail slew/func/SS: 9 pins over; worst u_jones.u_dgd.u_scale_delay.g_line.delay_q[28][2]$_DFF_P_/SI 0.4567 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 951 s
    PASS  drc          3 of 3 items passed, 2488 s
    SIGNOFF OPEN pennar_jma (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========================================
Figure                             full6
=================================  ==========================================
Setup slack, func SS               +5.5 ps
Hold slack, worst                  +7.3 ps (FF)
Shift mode                         setup +5.79 ns, hold +24.3 ps at SS
Clock latency, skew, slew          281 ps, 51.0 ps, 24.2 ps
Placed cells, cell area            128,899, 19,900 um2 (70.1% of the core)
Wire length, vias                  1,116,761 um, 1,395,386
Router and deck markers            0 and 0 (deck on 69 of 345 windows)
Power at the workload, TT          202.3 mW (clock 16.0, leakage 1.9)
Static drop                        1.10% VDD, 1.12% VSS (limit 3%)
=================================  ==========================================

The run was started with ``--record``, and runs/signoff.csv holds its
figures. The project's own checks pass on the same layout, the routed
equivalence on the folded copy included (tools/README.rst).

5. Plan
=======

- Slew at the scan hops. A repeater at each chain hop longer than about
  30 um, placed when the chains are stitched, so that the full route sees
  it; the ECO's incremental routes are the wrong place, as the rounds
  above showed.
- Equivalence of the netlist as routed, gates included, stays undecided
  by the project's checker; the folded copy and its structural check
  stand in.
