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
up to M9, signals on M2 to M7 and power on M8 and M9. The top routes around it on M1 to M8 and
may cross it on M9 between the supply straps. Ports, streams and registers are specified in
doc/interface.rst, and the design in doc/plan.rst.

2 Hand-off views
================

Three releases of the block are handed off. Release 1.0 is the layout that the flow builds, and
release 1.1 is a metal-only ECO of it with the same cells, places, pins and supply straps
(doc/plan.rst, section 8). Both have the same LEF abstract and the same pins. Release 1.2 has the
function of 1.1 in a smaller outline, with its own LEF and pin positions (section 11), and release
1.3 has it at a core clock of 625 ps in the 1.0 outline (section 12).

``make views`` builds the views of release 1.0 from the final routed database into
build/pennar_jma/views. The LEF and the three Liberty files are also kept in views/ at the root of
the repository, where ``make views-release`` copies them. ``make eco-views`` builds those of
release 1.1 into build/pennar_jma_eco/views, with the two shift-mode models of section 4.1, and
``make eco-views-release`` copies its LEF and five Liberty files to views/1.1. Sign-off's rebuilt check compares those files with a fresh
build, so a changed layout must be released again before sign-off passes. Neither kind holds a
date or a path, and two builds of one layout give the same bytes. The table lists the views.

==============  ======================================================================
View            Content
==============  ======================================================================
GDS             Full layout with the kit's cells merged; the 14 fakeram7 macros stand as
                empty cells, since the kit has no layout of them
LEF             Abstract ``pennar_jma.lef`` with the signal pins on the die edges, the M9
                supply straps as power pins, and obstructions on M1 to M8 (section 3)
Liberty         Timing models ``pennar_jma_slow.lib``, ``pennar_jma_typical.lib`` and
                ``pennar_jma_fast.lib`` at SS, TT and FF (section 4), and in release 1.1
                the shift-mode models ``pennar_jma_shift_slow.lib`` and
                ``pennar_jma_shift_fast.lib`` at SS and FF (section 4.1)
Netlist         Final Verilog netlist with the scan chains, referencing kit cells and
                the fakeram7 macros
SPEF            Parasitics extracted from the final routing
SDC             constraints/pennar_jma_func.sdc and constraints/pennar_jma_shift.sdc, one
                per mode; in releases 1.3 and 1.3.1 the functional SDC has 625 ps as its
                period
==============  ======================================================================

3 LEF abstract
==============

The abstract is one ``CLASS BLOCK`` macro of 224.640 x 141.210 um with its origin at the lower
left corner of the die. The layout tool's abstract writer obstructs every layer that the block
uses over the whole die. ``make views`` then takes the obstruction off M9, which holds no signal
wire, so that the supply straps stand as pins that the top can strap onto along their length. On
M4 and M5 it opens each signal pin with 0.072 um around it, the wide-metal spacing of those
layers, so that a wire of the top reaches the pin from the die edge and no other wire fits beside
it. Pins are 0.024 um wide and reach 0.084 um into the die. There are 152 inputs, 116 outputs,
VDD and VSS.

The table gives the abstract by layer as the layout tool reads it back (``make
abstract-readback``).

====================  ====  ==========================================  ============  =======
Layer                 Pins  Nets                                        Obstructions  Share
====================  ====  ==========================================  ============  =======
M1, M2, M3            0                                                 1 each        100%
M4                    154   tap stream (west), result stream (east)     157           99.99%
M5                    114   register port and its clock and reset       117           99.99%
                            (north), clk, rst_n and scan (south)
M6, M7, M8            0                                                 1 each        100%
M9                    70    VDD and VSS, 35 straps each                 0             0%
Implant layers        0                                                 1 each        100%
====================  ====  ==========================================  ============  =======

Since M9 has no obstruction, the top may route its own wires across the block on M9 between the
straps. ``make check-abstract`` compares the LEF with the routed DEF. It fails when the size differs
from the die, when the pins differ, when an obstruction overlaps a supply pin or a signal pin on its
own layer, when a signal pin does not reach a die edge, or when any of M1 to M8 is open away from
the pins. It then routes a trial top in the layout tool, which lays its own M9 straps on the
block's and brings a wire to each of the 268 signal pins. That top routes with no violation. On the
writer's own abstract every one of the 70 straps shorts against the M9 obstruction. The router
reaches a pin under its own block's obstruction as well, so only the check shows the covered pins.
``make check-abstract-fault`` shows both failing on the writer's abstract, and the check failing on
copies with a pin covered, M8 open and the width cut.

4 Liberty models
================

Each model is one cell, ``pennar_jma``, written from the final SPEF and the functional SDC in a
session of its own, because with several corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the top. The SDC is read without its ``set_driving_cell``
line, which would otherwise add the input driver's delay to every arc, the clock's included. The
table gives the corners.

======================  ==================  ==================  =============================
Model                   Library             Corner              Cell views
======================  ==================  ==================  =============================
pennar_jma_slow.lib     pennar_jma_slow     SS, 0.63 V, 100 C   LVT, RVT and SLVT at SS
pennar_jma_typical.lib  pennar_jma_typical  TT, 0.70 V, 25 C    LVT, RVT and SLVT at TT
pennar_jma_fast.lib     pennar_jma_fast     FF, 0.77 V, 0 C     LVT, RVT and SLVT at FF
======================  ==================  ==================  =============================

The models hold the functional mode. They were written with the scan flops' test enables held at
0, as in that mode, while ``scan_en`` itself stays free, because a constant 0 on the port would tie
the enables of the always-enabled clock gates and the timer would then drop every register behind
them. ``scan_en`` therefore carries the setup and hold arcs of the clock gates' test enables
against ``clk`` (757 ps setup and 84 ps hold at SS, 313 and 77 ps at FF, for a 20 ps transition).
The setup is longer than the functional period, so the top must hold ``scan_en`` at 0 by case
analysis in the functional mode, as the block's own constraints do, and change it only at the
shift clock. The views of release 1.1 add models of the shift mode (section 4.1), while those of
release 1.0 hold the functional mode only.

Each clock pin carries its insertion delay as early and late clock tree path arcs, with the SDC's
derates of 5% applied. The table gives them for a rising edge at an input transition of 20 ps,
with the minimum period that each model sets on ``clk``.

======  ==========  ==========  ==============  ==============  ====================
Corner  clk early   clk late    reg_clk early   reg_clk late    clk minimum period
======  ==========  ==========  ==============  ==============  ====================
SS      230.4 ps    285.7 ps    46.5 ps         51.3 ps         708.0 ps
TT      186.0 ps    223.5 ps    35.6 ps         39.5 ps         502.7 ps
FF      162.1 ps    189.8 ps    29.2 ps         32.6 ps         393.2 ps
======  ==========  ==========  ==============  ==============  ====================

The minimum period at SS is the 709 ps period less the flow's routed setup slack of 1.0 ps. The
flow's extraction reads more wire capacitance than sign-off's, which finds more slack on the same
layout (section 10), so the model is slightly pessimistic.

The writer leaves out exceptions that name ``-through`` or ``-to`` points. In the functional SDC
these are the false path to the scan outputs, so ``scan_out`` carries clock-to-output arcs that the
top may ignore in functional operation, and the bounds of the crossings between ``clk`` and
``reg_clk``, whose paths lie inside the block. Exceptions from a port are kept: ``rst_n`` and
``reg_rst_n`` have setup arcs only, and ``scan_in`` has hold arcs only.

The kit's SRAM views exist at the typical corner only. The SDC derates their delays by 10% at
every corner, so whatever a model takes from an SRAM path, such as the minimum period where an SRAM
path sets it, is an estimate. No pin arc passes through an SRAM, since every input ends and every
output starts at a register near its pin. The Liberty area (20,952 um\ :sup:`2`) is the sum of
the cell areas, while the footprint is the LEF's 31,721 um\ :sup:`2`.

4.1 Shift-mode models
---------------------

The views of release 1.1 add a model of the shift mode at SS and at FF. Each is written like the
functional models, one corner a session from the final SPEF, but from
constraints/pennar_jma_shift.sdc without its ``set_driving_cell`` line. ``make views-shift`` builds
them beside the functional models, which stay as they are. The table gives the files.

=========================  =========================  ==================
Model                      Library                    Corner
=========================  =========================  ==================
pennar_jma_shift_slow.lib  pennar_jma_shift_slow      SS, 0.63 V, 100 C
pennar_jma_shift_fast.lib  pennar_jma_shift_fast      FF, 0.77 V, 0 C
=========================  =========================  ==================

Nothing is held by case analysis in the shift models. ``scan_en`` and the test enables of the scan
flops and clock gates stay free, because a constant there would remove the arcs that the shift
mode needs, and a clock gate whose enable is held at 1 passes no clock edge in the timer. Each
chain therefore has setup and hold arcs from ``scan_in`` to its first flop and clock-to-output arcs
from its last flop to ``scan_out``, against the chain's own shift clock, and ``scan_en`` has setup
and hold arcs against both clocks. Against ``clk`` these cover the 21,064 flops of chains 0 to 14,
the test enables of the 40 clock gates and the enables of the 14 always-enabled gates, which take
the inverse of ``scan_en``. Against ``reg_clk`` they cover the 82 flops of chain 15. A model keeps
only the worst arc of a pin and clock, so the session that writes it also counts these enable pins
and requires a setup and a hold check from ``scan_en`` on every one. ``make check-shift-views``
checks both models and those counts, and ``make check-shift-views-fault`` shows the check failing
on copies with an arc or a check removed.

The table gives the scan arcs for a 20 ps transition at both pins and a 4 fF load, as written from
the routed 1.0 layout. Setup, hold and late clock-to-output are the largest over the chains and
both edges, and early clock-to-output is the smallest.

=======================  =========  ======================  ==========  ==========
Pins                     Clock      Arc                     SS          FF
=======================  =========  ======================  ==========  ==========
``scan_in[0]`` to [14]   clk        setup                   -26.5 ps    -60.7 ps
                                    hold                    155.5 ps    126.6 ps
``scan_in[15]``          reg_clk    setup                   118.4 ps    52.9 ps
                                    hold                    -49.9 ps    -21.3 ps
``scan_out[0]`` to [14]  clk        clock-to-output, late   461.5 ps    270.5 ps
                                    clock-to-output, early  359.7 ps    225.6 ps
``scan_out[15]``         reg_clk    clock-to-output, late   346.5 ps    171.1 ps
                                    clock-to-output, early  333.1 ps    166.0 ps
``scan_en``              clk        setup                   757.5 ps    310.4 ps
                                    hold                    134.7 ps    107.0 ps
``scan_en``              reg_clk    setup                   578.4 ps    275.2 ps
                                    hold                    -359.9 ps   -180.3 ps
=======================  =========  ======================  ==========  ==========

The top selects a mode by its models. In functional operation it reads the functional models and
holds ``scan_en`` at 0 by case analysis. In shift it reads the shift models, runs ``clk`` and
``reg_clk`` at the 10 ns shift period, and constrains each scan pin against its chain's clock and
``scan_en`` against both clocks, as the block's shift constraints do. The two shift clocks come
from separate tester channels, and no chain crosses between them (section 8).

The writer again leaves out the exceptions that name ``-to`` points. In the shift constraints these
are only the bounds of the crossings between the clocks, whose paths lie inside the block, so no
scan arc changes. The shift models also carry the arcs of the functional ports, which the tester
holds while shifting, and minimum periods from paths inside the block (708.0 ps on ``clk`` and
767.0 ps on ``reg_clk`` at SS), far below the shift period. Each clock pin carries the same clock
tree path arcs as in the functional model of its corner.

5 Pins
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

6 Clocks and resets
===================

``clk`` enters at a pin on the southwest corner, where the modem's clock spine ends. Inside the
block a trunk runs to the core centre and feeds an H-tree of 16 taps. The insertion delay from the
pin to the registers is at most 380 ps at every corner, with at most 60 ps of skew, and the
Liberty models carry the measured value (section 4). The routed block's mean insertion delay from
the ``clk`` pin is 271 ps at SS, 213 ps at TT and 181 ps at FF, with 41 ps of skew over all
registers and 17 ps over the 160 registers at the stream ports (run full9 of
runs/fourth_signoff.rst). The top balances the end of its spine to that mean insertion delay at
each corner. ``reg_clk`` reaches its registers 60, 44 and 35 ps after its pin.

``reg_clk`` (5 ns) is asynchronous to ``clk``. The only path between the two domains is the
register access, whose request and acknowledge pass two-flop synchronizers inside the block while
address, data and direction are held stable for the whole handshake. The block's own constraints
bound those paths, so the top needs no timing relation between the two clocks and must not create
one. Both clocks run at 100 MHz in the shift mode.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and synchronized inside the block. They
may be asserted and released in any order. ``rst_n`` must be low for at least 32 ``clk`` cycles
(36 in releases 1.3 and 1.3.1) and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with the clock
running. ``reg_clk`` may stop
while no access is in flight. The core runs on. No stream or register transfer is accepted once the
reset of the logic behind it has taken hold, until that reset ends (doc/interface.rst, section 7).

7 Power
=======

The block's supply pins are its M9 straps, 1.6 um wide at a 6.4 um pitch with VDD and VSS
alternating, over the whole block. The top must contact every M9 strap along its whole length, not
only at the block edge, because the block's IR analysis feeds each net along those straps.

The block holds its static IR drop to 3% per rail, measured from its M9 straps with the typical
corner, the sustained workload and the SRAM powers of doc/plan.rst, section 7.5. Run full9 read
0.87% on VDD and 1.14% on VSS at 190.1 mW, so the block uses less than half of its share. That 3%
is the block's own limit. The drop of the top's grid from the bumps to the straps adds to it, so the chip
budget must hold the sum. The macros alone draw 30 mW, 0.97 W/mm\ :sup:`2` over the core, and a
top grid fed from bumps adds about 1 to 2% at that density.

8 Scan
======

The block has 16 scan chains, inserted after the floorplan and stitched by location. Chains 0 to
14 shift on ``clk`` and are balanced within one flop, and chain 15 holds the ``reg_clk`` domain
and shifts on ``reg_clk``, so both clocks must pulse during shift. ``scan_en`` is high in shift and
must be held at 0 in functional operation, where the constraints take it as constant 0. It also
drives the test enable of every clock gate.

The ASAP7 scan flops have only a QN output, so every hop of a chain inverts. A bit appears at
``scan_out`` n - 1 shift edges after it was shifted in, where n is the chain length, and it comes
out inverted when the chain has an odd number of inversions, flops and inverters on the path
together. The table gives the chains of the final netlist, as ``make scan-sim`` traced and
shifted them.

========  ========  ======  ======================
Chains    Clock     Flops   Output
========  ========  ======  ======================
0 to 3    clk       1,405   inverted
4 to 14   clk       1,404   as shifted in
15        reg_clk   82      as shifted in
========  ========  ======  ======================

The spare flops of section 9 are in no chain.

9 Spare cells
=============

The block carries 48 groups of spare cells for metal-only ECOs, spread over the regions of the
floorplan in proportion to their logic (doc/plan.rst, section 7.7). Each group holds two SDFHx1
scan flops, two NAND2x1, two NOR2x1, two INVx2 and two BUFx4 cells, a TIELOx1 and a TIEHIx1, 576
cells and 71.4 um\ :sup:`2` in all. Every input of a group is tied to its TIELO cell, every output
is open, and the flops hang on the ``clk`` tree like the other registers. Half of the registers
have a group within 9.8 um, 95% within 17.3 um and all within 29.2 um (``make check-floorplan``).

Every cell is named ``spare_<region>_<group>_<kind>_<index>``, with the regions ``west``, ``fft``,
``bins``, ``jones`` and ``east`` and the kinds ``flop``, ``nand2``, ``nor2``, ``inv``, ``buf``,
``low`` and ``high``. ``get_cells spare_*`` finds all of them, and ``get_cells
spare_jones_*_nand2_*`` the NAND2 gates of the Jones region. The tie net of a group is
``spare_<region>_<group>_low``. The table gives the groups by region.

======  ======  ====================
Region  Groups  Placed logic, um2
======  ======  ====================
west    2       699
fft     17      6,644
bins    2       870
jones   24      8,984
east    3       1,096
======  ======  ====================

Release 1.1 took four spare gates and one tie net. The table lists them. Every other group is
untouched, and spare_jones_19 and spare_jones_23 keep one NOR2x1 and one INVx2 each besides their
NAND2, BUF, flop and tie cells, so 44 whole groups and two partial ones are left for the next
change.

=======================  ========  ====================================================
Spare                    Cell      Use in release 1.1
=======================  ========  ====================================================
spare_jones_19_nor2_0    NOR2x1    alarm 3 or written, of the COUNT_FLAGGED enable
spare_jones_19_inv_0     INVx2     that term's polarity, into the enable's AND3
spare_jones_23_nor2_0    NOR2x1    ID decode into read data bit 9
spare_jones_23_inv_0     INVx2     that OR's polarity, into bit 9's hold register
spare_jones_23_low       tie net   holds the ID decode's input of read data bit 8 at 0
=======================  ========  ====================================================

An ECO rewires a spare by disconnecting its inputs from the tie net and connecting the new nets,
then routes the changed nets alone. The gates and tie cells carry dont_touch in the flow's
database, so repair leaves them alone, and the flops do not, because the tree builder must move
their clock pins. The DEF and the netlist carry no dont_touch, so a later ECO flow must set it again
on the spares that it keeps.

10 Sign-off figures
===================

Run full9 signed off the released layout in both modes at SS, TT and FF. The table gives the
margins that the top inherits.

=====================================  ==========================================
Figure                                 Value
=====================================  ==========================================
Setup, ``func`` at SS                  +3.1 ps, fit phase CORDIC angle sum
Hold, worst (FF)                       +10.8 ps, a scan hop in FFT pipe 1
Output setup and hold at SS            +141 ps and +101 ps at ``res_data``
Shift setup at SS                      +5.95 ns
Worst slew, SS                         0.219 ns (limit 0.32 ns)
Power at the workload, TT              190.1 mW, 15.5 mW of it clock
=====================================  ==========================================

The flow's extraction reads more wire capacitance than sign-off's, so the flow's routed setup
slack is 1.0 ps where sign-off finds 3.1 ps, and the SS model's minimum period of 708.0 ps is
that much pessimistic. runs/fourth_signoff.rst lists the five worst setup paths by class.

11 Release 1.2
==============

Release 1.2 is the 1.1 block laid out again in a smaller outline (doc/plan.rst, section 9). Its
function, registers, ports, clocks, modes and scan chains are those of 1.1, and the ID register
reads 0x4A4D_0204 as in 1.1, so firmware cannot tell the two apart. Only the layout and the views
change. The table compares the outlines.

=========================  =========================  =========================
Figure                     1.0 and 1.1                1.2
=========================  =========================  =========================
Die (LEF size), um         224.640 x 141.210          212.976 x 133.920
Core, um                   222.480 x 139.050          210.816 x 131.760
Die area, um\ :sup:`2`     31,721.4                   28,521.7
M9 supply straps           36 of each net             34 of each net
=========================  =========================  =========================

The pins keep the sides and order of section 5, and their positions follow the same rules on the
smaller edges: tap set k within FFT band k (now 32.94 um high) below its input SRAM, the result
stream below the two result SRAMs, the register port from 70 to 90% of the width on the north
edge, scan pins in the k-th sixteenth of the south edge and ``clk`` and ``rst_n`` in the first 2
um from the southwest corner. The closest pitch, on the north edge, is 0.53 um. The LEF in
views/1.2 gives every position. The supply straps keep their layer, width and 6.4 um pitch, so
the rule of section 7 for contacting them holds unchanged.

The views of 1.2 are built by ``make compact-views`` into build/pennar_jma_compact/views, with the
same kinds as for 1.1 (section 2), and ``make compact-views-release`` copies the LEF and the five
Liberty files to views/1.2. To take 1.2 in place of 1.1, the top must:

- place the new LEF, whose outline is 11.664 um narrower and 7.290 um lower, and move the blocks
  and channels around it,
- connect the tap, result, register port and scan wiring to the new pin positions,
- contact the 34 M9 straps of each net in place of 36,
- read the Liberty files of views/1.2, whose arcs differ from 1.1's by the new wiring and tree,
  and close its own timing to them again (margins in section 10 are those of 1.0),
- take the new netlist, SPEF and GDS for its own flat checks.

The block's 48 spare groups are all unused in 1.2, because the 1.1 change is part of the
synthesized netlist. The groups keep the names of section 9 and are shared among the regions as
the table gives them.

======  ======  ====================
Region  Groups  Placed logic, um2
======  ======  ====================
west    1       429
fft     18      6,985
bins    3       1,070
jones   23      8,774
east    3       1,093
======  ======  ====================

Half of the registers have a group within 9.4 um, 95% within 16.2 um and all within 25.7 um
(``make compact-checks-routed``).

12 Release 1.3
==============

Release 1.3 is a speed grade of release 1.1 for a core clock of 625 ps (1.6 GHz) at SS
(doc/plan.rst, section 10). It is the 1.1 netlist laid out again in the 1.0 outline, with SLVT
cells where the shorter period needs them, so its function, registers, ID value 0x4A4D_0204,
ports, modes and scan chains are those of 1.1, and every latency in ``clk`` cycles is 1.1's.
Its footprint, pin sides, pin order and pin positions equal 1.0's, and so do its M9 supply
straps, so it drops into the place of 1.0 or 1.1 at the top without moving a wire to its pins.

The views of 1.3 are built by ``make grade-views`` into build/pennar_jma_1600/views, with the same
kinds as for 1.1 (section 2), and ``make grade-views-release`` copies the LEF and the five Liberty
files to views/1.3. Release 1.3.1 replaces 1.3 with one synchronizer flop on a faster flavour
(section 14), and its views are in views/1.3.1. To take 1.3.1 in place of 1.1, the top must:

- clock the block at 625 ps, with the port budgets of doc/interface.rst, section 2.2, kept in
  picoseconds (tap stream 285 ps, result stream 355 ps, register port 2.25 ns), which leaves the
  top the same delays to and from the neighbours but a shorter cycle for its own logic around
  them, and balance the end of its spine to the grade's mean insertion delay, which the 1.3
  Liberty files carry (section 6),
- read the Liberty files of views/1.3.1, whose arcs differ from 1.1's by the new cells and wiring,
  and the functional SDC of the views, whose period is 625 ps,
- hold ``rst_n`` low for at least 36 ``clk`` cycles (22.5 ns) in place of 32, since the reset
  must outlast the same port handshake in a shorter cycle,
- count the latency in ``clk`` cycles as before: 287 cycles, 179.4 ns, from a snapshot's last
  analyzed beat to its summary's first beat on an idle block (doc/interface.rst, section 1), and 64
  cycles per snapshot,
- allow for the higher supply current in its own IR budget (section 7), about 220 mW at TT
  against 190 mW,
- take the new netlist, SPEF and GDS for its own flat checks.

The 48 spare groups stand as in 1.2, all unused.

13 Erratum of releases 1.0 to 1.2
=================================

The register request's two-flop synchronizer in the ``clk`` domain (``u_regs.u_xreq_sync``) and
the first flop of the core reset's synchronizer (``u_core_reset``) stand on RVT scan flops in
releases 1.0, 1.1 and 1.2, whose resolution time constant at SS, 0.63 V, 100 C is 21 ps. The
table gives their MTBF at SS at 709 ps (doc/plan.rst, section 11.3).

==============  ==========================================  ===============  ===============
Synchronizer    Load                                        1.0 and 1.1      1.2
==============  ==========================================  ===============  ===============
request         back-to-back register accesses, 35 ns each  17 hours         24 hours
request         10\ :sup:`5` register accesses a second     0.55 years       0.76 years
core reset      one reset a second                          36 years         6 years
==============  ==========================================  ===============  ===============

A failure of the request's synchronizer can leave the core's side of the handshake with an
inconsistent view of the request for one cycle, so that an access is lost, repeated or performed
from a stale command. A failure of the core reset's synchronizer lets part of the core leave reset one
cycle before the rest. No firmware workaround keeps the request's MTBF at 10\ :sup:`6` years: on
1.1 that would take fewer than one access in 18 s. The acknowledge's and the port reset's
synchronizers have 4.7 ns to resolve at 5 ns and are not affected. Releases 1.1.1 and 1.2.1
replace 1.1 and 1.2 in place (section 14), and release 1.0 is replaced by 1.1.1.

Release 1.3 has the request's synchronizer on SLVT flops (2.9 x 10\ :sup:`8` years), and its core
reset's first flop on RVT, with an MTBF of 14 years at one reset a second at 625 ps. Release 1.3.1
replaces 1.3 in place with that flop on SLVT (section 14).

14 Releases 1.1.1, 1.2.1 and 1.3.1
==================================

Releases 1.1.1 and 1.2.1 are the routed layouts of 1.1 and 1.2 with those three flops on their
SLVT twins, which share footprint, pin shapes and obstructions (doc/plan.rst, section 11). No
cell moved and no wire changed, so the function, registers, ports, scan chains, footprint, pins,
M9 supply straps and latency are those of 1.1 and 1.2. The MTBF at SS is 5.0 x 10\ :sup:`11`
years (1.1.1) and 9.4 x 10\ :sup:`11` years (1.2.1) for the request at the handshake's limit, and
7.1 x 10\ :sup:`11` and 7.8 x 10\ :sup:`10` years for the core reset at one reset a second.

The views are built by ``make 1.1.1-views`` and ``make 1.2.1-views`` into
build/pennar_jma_1_1_1/views and build/pennar_jma_1_2_1/views, with the same kinds as for 1.1
(section 2), and the LEF and the five Liberty files are committed in views/1.1.1 and
views/1.2.1. The LEF of 1.1.1 equals that of 1.1, and the LEF of 1.2.1 that of 1.2, byte for
byte. In the Liberty files only the setup arcs of ``rst_n`` against ``clk`` differ, by up to
15.3 ps less at SS and 6.2 ps less at FF, since the first flop behind it is faster. Every other
arc is within 0.1 ps. To take 1.1.1 in place of 1.1, or 1.2.1 in place of 1.2, the top reads the
new LEF and Liberty files, netlist, SPEF and GDS, and changes nothing else: no pin, wire, clock,
reset length or constraint. The top's own flat checks see three masters changed in the netlist.

Release 1.3.1 is the routed layout of 1.3 with the core reset synchronizer's first flop on its SLVT
twin, since the request's flops are on SLVT in 1.3 already. Its core reset synchronizer has 4.5 x
10\ :sup:`11` years at one reset a second at 625 ps and keeps 10\ :sup:`6` years up to 4.5 x 10\
:sup:`5` resets a second. Its request keeps the 2.9 x 10\ :sup:`8` years of 1.3 at the handshake's
limit, which rests on a margin of 13% against an error of the flop's time constant (doc/plan.rst,
section 11.7). With that constant 30% worse, the request keeps 10\ :sup:`6` years up to 8.0 x 10\
:sup:`4` register accesses a second. ``make 1.3.1-views`` builds its views into
build/pennar_jma_1_3_1/views, and the LEF and the five Liberty files are committed in views/1.3.1.
The LEF equals that of 1.3 byte for byte, and in the Liberty files only the setup arcs of ``rst_n``
against ``clk`` differ, by up to 15.3 ps less at SS and 6.2 ps less at FF. Every other arc is within
0.1 ps. To take 1.3.1 in place of 1.3, the top reads the new LEF and Liberty files, netlist, SPEF
and GDS, and changes nothing else. Its own flat checks see one master changed in the netlist.

Firmware cannot tell 1.1.1 from 1.1, 1.2.1 from 1.2, or 1.3.1 from 1.3. The ID register reads
0x4A4D_0204 in all six, since the releases change no logic and only the flavour of three flops
(one in 1.3.1), and no register holds a layout revision.
