==============================
pennar-jma integration notes
==============================

1 Block
=======

pennar-jma is one flat ASAP7 hard macro, ``pennar_jma``, placed in the DSP top between the
equalizer array on its west and the path to the performance monitor on its east. The core is a
rectangle of 222.480 x 139.050 um (1.6:1) with a 1.08 um margin to the die edge, so the die is
224.640 x 141.210 um. The outline was sized from the synthesis of the design's file list and is
fixed from then on, and the LEF gives the final size. The block uses every metal layer
up to M9, signals on M2 to M7 and power on M8 and M9, so the top routes around it. Ports,
streams and registers are specified in doc/interface.rst, and the design in doc/plan.rst.

2 Hand-off views
================

``make views`` builds the views from the final routed database into build/pennar_jma/views. The
table lists them.

==============  ======================================================================
View            Content
==============  ======================================================================
GDS             Full layout with the kit's cells merged; the 14 fakeram7 macros stand as
                empty cells, since the kit has no layout of them
LEF             Abstract with the signal pins on the die edges, the M9 supply straps as
                power pins, and obstructions over the block on every layer
Liberty         Timing model of the block at the slow (SS, 0.63 V, 100 C) and fast
                (FF, 0.77 V, 0 C) corners, clock insertion delay included, each
                written on its own from the routed parasitics and the functional SDC
                without the inputs' driving cell
Netlist         Final Verilog netlist with the scan chains, referencing kit cells and
                the fakeram7 macros
SPEF            Parasitics extracted from the final routing
SDC             constraints/pennar_jma_func.sdc and constraints/pennar_jma_shift.sdc, one
                per mode
==============  ======================================================================

The timing model leaves out the SDC's exceptions that name ``-through`` or ``-to`` points, so it is
pessimistic on those paths. The SRAM views of the kit exist at the typical corner only. The block's timing through them is
derated by 10% and marked as an estimate, and so is any top-level path that the Liberty model of
the block carries through an SRAM.

3 Pins
======

The pins follow the data flow. Signal pins are on M4 on the west and east edges and on M5 on the
north and south edges. The table gives the sides.

===============================================  =====  ================================================
Pins                                             Edge   Placement
===============================================  =====  ================================================
``tap_data[20k+19:20k]``                         west   within FFT band k, below its input SRAM
``tap_valid``, ``tap_last``, ``tap_sc``,         west   with tap set 1, near the middle of the edge
``tap_ready``
``res_valid``, ``res_last``, ``res_data``,       east   below the two result SRAMs
``res_ready``
``reg_clk``, ``reg_rst_n`` and every ``reg_*``   north  from 70 to 90% of the width, above the east
                                                        end of the Jones region
``clk``, ``rst_n``                               south  in the first 2 um from the southwest corner
``scan_in[k]``, ``scan_out[k]``                  south  in the k-th sixteenth of the width, in chain
                                                        order
``scan_en``                                      south  at the middle of the edge
===============================================  =====  ================================================

The tap pins face the equalizer array, which abuts the block on the west, and must be driven
within the 285 ps input delay of the tap stream. ``res_ready`` is the one input that is not
registered at its pin: it enables the result output register directly, so the top must deliver it
within its 355 ps input delay. Every input is budgeted with a ``BUFx4_ASAP7_75t_L`` driver and
every output with a 4 fF load (doc/interface.rst, section 2.2).

4 Clocks and resets
===================

``clk`` enters at a pin on the southwest corner, where the modem's clock spine ends. Inside the
block a trunk runs to the core centre and feeds an H-tree of 16 taps. The insertion delay from the
pin to the registers is at most 380 ps at every corner, with at most 60 ps of skew, and the
Liberty model carries the measured value. The routed block's mean insertion delay is 283 ps at
SS, 221 ps at TT and 185 ps at FF, with 32 ps of skew (run full7 of runs/third_signoff.rst). The
top balances its spine to that insertion delay.

``reg_clk`` (5 ns) is asynchronous to ``clk``. The only path between the two domains is the
register access, whose request and acknowledge pass two-flop synchronizers inside the block while
address, data and direction are held stable for the whole handshake. The block's own constraints
bound those paths, so the top needs no timing relation between the two clocks and must not create
one. Both clocks run at 100 MHz in the shift mode.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside the block. They
may be asserted and released in any order. ``rst_n`` must be low for at least 32 ``clk`` cycles
and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with the clock running. No stream or register
transfer is accepted while the logic behind it is in reset (doc/interface.rst, section 7).

5 Power
=======

The block's supply pins are its M9 straps, 1.6 um wide at a 6.4 um pitch with VDD and VSS
alternating, over the whole block. The top must contact every M9 strap along its whole length, not
only at the block edge, because the block's IR analysis feeds each net along those straps.

The block holds its static IR drop to 3% per rail, measured from its M9 straps with the typical
corner, the sustained workload and the SRAM powers of doc/plan.rst, section 7.5. That 3% is the
block's own limit. The drop of the top's grid from the bumps to the straps adds to it, so the chip
budget must hold the sum. The macros alone draw 30 mW, 0.97 W/mm\ :sup:`2` over the core, and a
top grid fed from bumps adds about 1 to 2% at that density.

6 Scan
======

The block has 16 scan chains, inserted after the floorplan and stitched by location. Chains 0 to
14 shift on ``clk`` and are balanced within one flop, and chain 15 holds the ``reg_clk`` domain
and shifts on ``reg_clk``, so both clocks must pulse during shift. ``scan_en`` is high in shift and
must be held at 0 in functional operation, where the constraints take it as constant 0. It also
drives the test enable of every clock gate.

The ASAP7 scan flops have only a QN output, so every hop of a chain inverts. In a chain of n flops a
bit appears at ``scan_out`` n - 1 edges after it was shifted in, inverted n times, so inverted when
n is odd. The chain lengths are those of the final netlist, and the tester patterns must account
for the inversion of each chain.
