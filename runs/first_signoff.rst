=====================================
Run record: first full sign-off pass
=====================================

1. Layout
=========

The full-size design was taken from placement to GDS for the first time.
The route stage runs a global route, repairs setup at SS and hold at FF on
its parasitics, routes the repaired netlist again in full and routes it in
detail. An ECO stage then repairs on extracted parasitics, swaps the cells
of the remaining late paths for their SLVT twins and routes the changed
nets. The finish stage places fill and writes the DEF, netlist and SPEF.
The GDS is merged by the open layout viewer from the routed DEF and the
kit's cells of all three flavours; the SRAMs have no GDS and stand as their
LEF pins. The design is one flat level, so its timing is flat already.

The supply is fed at the block's M9 straps (1.6 um at a 6.4 um pitch, VDD
and VSS alternating), as the integration notes require of the top. Sign-off
fed each net over its 35 M9 pin shapes, with the workload run's activity at
the typical corner and the locked SRAM powers.

The first routes failed on the guides, not on room. The table gives the
route stage's attempts on the same placement.

=====================================  ===========  ===============  ==========
Route stage                            Overflow     Router markers   Time
=====================================  ===========  ===============  ==========
No repair after global route           0            5                58 s
Repair, then incremental global route  0 (4,996     38,213           290 s
                                       rerouted)
Repair, then full global route         0            0                134 s
=====================================  ===========  ===============  ==========

The five markers of the first row were M4 spacing between a wire into the
top pin of a lower SRAM and the obstruction of the SRAM stacked on it. The
stacked SRAMs now stand two rows apart. Placement is routability-driven and
aims at 70% of the routing capacity, which took the edges over capacity in
a placed global route from 7,435 to 4,948.

2. First run
============

Run ``full1`` judged the layout of the first planned tree, built from the
working tree just before commit 388015c, in which the always-enabled tap
gates were held open by the synchronized reset and its inverse. The
verdict was SIGNOFF FAIL, 21 checks passed. The failing items, their class
and the fix that followed:

==========================  =========================================  ===========  ==================================
Item                        Figure                                     Class        Fix
==========================  =========================================  ===========  ==================================
power, ir, parasitics       4 nets without parasitics; power not run   naming       scan load buffers lose the bus
                            (``scan_out[14]_scan_load_buffer``)                     brackets of their port's name
electrical slew             9 clock-gate SE pins up to 0.573 ns        tree         scan_en left free after the tree,
                            (limit 0.32 ns)                                         so repair sees the SE nets
slack setup/func/SS         -17.9 ps, 142 endpoints                    timing       SLVT swaps in the ECO stage
slack hold/shift            -42.9 ps at SS, scan_in[8] to its first    scan         hold from scan inputs timed and
                            flop                                                    repaired with scan_en free
drc M6.W.2, V7.M7.EN.1      105 and 18 markers at the M5-to-M8 via     grid         M8 straps 0.544 um wide
                            stacks
exceptions                  6 of 22 without reason or path             run          the SDC was edited while the run
                                                                                    read it; clean in the next run
==========================  =========================================  ===========  ==================================

In the same layout the project's four-state netlist simulations failed:
14 of 16 chains shifted unknown data and ``tap_ready`` and ``res_valid``
were unknown after reset, because the reset net that held the
always-enabled gates open is itself unknown before the first reset. Those
gates now take ``scan_en`` and its inverse, a port, and both simulations
pass.

3. Second run
=============

Run ``full2`` judged the layout of commit e4bb34f in ``build/next2``. The
verdict was SIGNOFF FAIL, 26 checks passed, with these failing items:

=====================  ===========================================  ===========
Item                   Figure                                       Class
=====================  ===========================================  ===========
slack setup/func/SS    -30.2 ps, 273 endpoints, 2.59 ns in all      timing
ir drop/VDD, VSS       12.0% and 11.0% at the bin SRAMs (limit 3%)  grid
record                 first figures after the recorded run          record
=====================  ===========================================  ===========

The drop lay at the SRAMs alone (11 to 12% at the bin SRAMs, about 10% at
the input SRAMs, under 2% over most of the logic), because the SRAM grid's
M5 straps reached the mesh only through M6 and the core's straps beside
them. The SRAM grid now joins its M5 straps to M8. The ECO's SLVT swaps
took the flow's extracted setup WNS from -42.1 ps to 0.0 ps in a scratch
run of that layout.

4. Third run
============

Run ``full3`` judged the layout that the flow builds at commit 52ad2c3
(``build/next4``; CI rebuilt the same layout from a clean clone, with the
same figures). The verdict, from its report:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 1201 s
    PASS  drc          3 of 3 items passed, 2606 s
    FAIL  ir           0 of 2 items passed, 1356 s
            fail drop/VDD: 3.2461 % (at most 3), 22.7 mV at u_sched.g_bin[3].g_bank[1].u_ram.u_ram (91.721, 15.072)
            fail drop/VSS: 3.6669 % (at most 3), 25.7 mV at u_sched.g_input[1].u_ram.u_ram (3.835, 98.544)
            note: static, with ideal supplies: VDD over its 35 pin shapes on M9; VSS over its 35 pin shapes on M9
    SIGNOFF FAIL pennar_jma (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives its main figures.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup slack, func SS               +4.7 ps (+152.9 ps at FF)
Hold slack, worst (func FF)        +7.0 ps (+24.3 ps at SS)
Shift mode                         setup +5.40 ns, hold +24.3 ps at SS
Clock latency, skew, slew          276 ps, 52.2 ps, 24.9 ps
Placed cells, cell area            127,792, 19,753 um2 (69.6% of the core)
SLVT share                         4.7% of logic cells (own check)
Wire length, vias                  1,051,476 um, 1,346,195
Router and deck markers            0 and 0 (deck on 69 of 345 windows)
Power at the workload, TT          201.5 mW (clock 16.0, leakage 1.9)
Static drop                        3.25% VDD, 3.67% VSS (limit 3%)
Coverage, mutants                  99.8% lines, 99.1% branches; 30/30, 16/20
=================================  ==========================================

The run was started with ``--record``, and runs/signoff.csv holds its
figures. The drop still lies at the SRAMs. The own checks on the same
layout pass (floorplan, pins, macros, slices, cells, clock tree at 316.9
ps insertion and 32.6 ps skew at SS, scan shift, reset simulations); the
routed-database gate passes with its three listed items.

5. Plan
=======

Each open class and how it closes:

- Drop at the SRAMs (ir). The SRAM grid's M5 straps are the narrow part of
  the path. Wider or denser M5 straps over the SRAMs, M4-to-M5 vias at
  every strap crossing and a second M8 strap over each SRAM are the next
  steps, judged by sign-off's ir check alone (``--only power,ir``).
- Router markers. Three Rect Only markers on VSS M5 at the new SRAM via
  stacks appear in the router's own report after the ECO (route_drc);
  sign-off's routing and deck checks pass. The stacks' cut pitch or an
  offset of the SRAM straps from the SRAM edge removes them.
- Timing margin. Setup closes at +4.7 ps only through the ECO's SLVT swaps
  (4.7% of cells), and the flow's own extraction reads -13.8 ps where
  sign-off reads +4.7 ps. A margin in the ECO and the trunk on M6-M7 in the
  router's layer settings come next.
- Equivalence of the routed netlist by the project's checker stays
  undecided (equiv_routed); sign-off's equiv and rtl pass.
