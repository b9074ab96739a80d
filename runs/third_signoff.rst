==========================================
Run record: scan chain order and sign-off
==========================================

1. Chain order
==============

The slow SI pins of the second pass were hops of the scan chains, and the
hops were long because the chains were not in the order that the stitcher
meant to give them. Each strip is cut into bands of ten rows, and the
flops of a band are to be taken along the band before the next band is
started. The strip order sorted its list by band and then by position
along the band, and since Tcl's ``lsort`` is stable, the second sort
decided: flops of every band were interleaved by their x position alone,
and a chain ran up and down the whole height of its strip. The two sorts
now stand the other way round. The chain table of the stitching stage
gives each hop, and the floorplan check fails a chain whose mean hop is
longer than one band (2.70 um).

The table compares the placement of the flow at commit bcb54e7, stopped
after placement and measured on its stitched database, with the flow at
commit 69dc249. Routed figures of the old order are those of run ``full6``.

===============================  ===================  ===================
Figure                           Old order            Chains by band
===============================  ===================  ===================
Chain hops, in all               498,668 um           25,770 um
Mean hop, longest hop            23.6 um, 136 um      1.22 um, 53 um
Hops longer than 30 um           6,483                1
Placed cells                     128,526              121,095
Placed setup WNS at SS           -7.8 ps              +13.2 ps
Routed wire length               1,116,761 um         470,378 um
Placed cells after the ECO       128,899              122,160
SLVT share                       4.9%                 0.2%
Power at the workload, TT        202.3 mW             189.4 mW
===============================  ===================  ===================

Every flop's output carried its hop, so the long hops loaded each flop
and crowded the Jones region, where the router had detoured nets and the
ECO had rerouted them. With the new order the ECO finds no detoured net,
and sign-off's slack and electrical checks alone (run ``se1``) passed all
six slew items. The pending list is empty since.

2. Clock gates
==============

Sign-off's mutants check leaves four control mutants that no bench run
catches. One of them holds the drain term of FFT pipe 2's busy output at
1, so that its clock gate never closes, and nothing changes at the ports.
The bench can't look inside the design, so ``make gate-sim`` runs the
bench's twelve runs on the RTL with a checker bound to the top. It follows
the tap and result ports and fails a unit gate (FFT 0 to 3, Jones, fit)
whose enable is high from the second cycle after the last summary has
left. All twelve runs pass, and its fault run, with that mutant in a copy
of the RTL, fails on FFT 2 alone. The other three survivors change nothing
that the ports show after reset (README).

Plan section 5.6 gave the capture writers a clock gate, which the frozen
RTL does not have. The plan now states that they run on the free clock
(finding R3-3 of the review table).

3. Full sign-off
================

Run ``full7`` judged the layout that the flow builds at commit 2086c22,
which is the layout of commit 69dc249, and ended in SIGNOFF PASS. It was
started with ``--record``, so runs/signoff.csv holds its figures. Power and
drop were judged at the typical corner with the workload run's activity
and the locked SRAM powers, each supply fed over its 35 M9 pin shapes, as
the integration notes ask of the top. From its report:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 2090 s
    PASS  slack        36 of 36 items passed, 2104 s
    PASS  ir           2 of 2 items passed, 2730 s
    PASS  drc          3 of 3 items passed, 4030 s
    PASS  mutants      2 of 2 items passed, 4289 s
    SIGNOFF PASS pennar_jma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives its figures next to those of run ``full6``.

=================================  ===================  ===================
Figure                             full6                full7
=================================  ===================  ===================
Verdict                            OPEN (electrical)    PASS
Setup slack, func SS               +5.5 ps              +4.5 ps
Hold slack, worst                  +7.3 ps (FF)         +10.1 ps (FF)
Shift setup at SS                  +5.79 ns             +5.54 ns
Worst slew at SS                   0.457 ns (SI pin)    0.263 ns
Clock latency, skew, slew          281 ps, 51.0 ps,     283 ps, 32.1 ps,
                                   24.2 ps              21.8 ps
Placed cells, cell area            128,899, 19,900 um2  122,160, 19,346 um2
Utilization                        70.1%                68.3%
Wire length, vias                  1,116,761 um,        470,378 um,
                                   1,395,386            1,034,031
Router and deck markers            0 and 0              0 and 0
Power, clock power, TT             202.3 mW, 16.0 mW    189.4 mW, 15.0 mW
Static drop, VDD and VSS           1.10%, 1.12%         0.87%, 1.06%
Coverage, lines and branches       99.8%, 99.1%         99.8%, 99.1%
=================================  ===================  ===================

The project's own checks pass on the same layout (``make`` targets of the
README), the routed equivalence on the folded copy included. The
continuous-integration script, run on a clean clone of commit 82aca80,
rebuilt the same routed DEF and netlist at 8 threads and passed.

A release run, ``rel1``, on commit 23a7c47 with the same layout, applied
the release bars and compared its figures with runs/signoff.csv:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pennar_jma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

4. Not checked
==============

- The deck ran on 69 of the die's 345 windows, as in every run.
- The netlist as routed, tap gates included, is still undecided by the
  project's equivalence checker; the folded copy is proved.
- Setup at SS has 4.5 ps to spare in sign-off and 0.1 ps in the flow's
  own extraction, which reads more wire capacitance.
