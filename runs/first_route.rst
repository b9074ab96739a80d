=================================
Run record: first clock and route
=================================

1. Stages
=========

Three make targets follow placement: ``clock`` builds the clock tree and
repairs timing behind it, ``route`` routes globally and then in detail, and
``gds`` merges the cells' GDS under the routed DEF. Each stage saves a
database and a DEF. The tree is the tree builder's own, built with BUFx12f
at the root, BUFx4 to BUFx12f below and clusters of 20 sinks, on wires
estimated on M5. The planned trunk and H-tree are not built yet.

The SRAM clock pins are taken off the clock net before the tree is built
and joined afterwards to the leaf net of the nearest ungated flop on the
same clock, so that each SRAM is clocked with the registers around it. The
constraints are then read again with ``clock_tree_built`` set, so that port
budgets count from the registers' mean clock arrival, and the clocks are
propagated. Setup repair aims 10 ps above zero at SS. Hold repair aims
10 ps above zero and runs with the FF views loaded as a second corner (the
SRAMs have their one view at both). Scan loads that setup repair hid behind
inverter pairs get their own buffers before hold repair, as at placement.

Routing uses M2 to M7 for signals and M4 to M7 for clocks. The detailed
router runs only if the global route ends without overflow.

2. Results
==========

The first attempt stopped in the detailed router with DRT-0073. None of the
1,000 signal pins of the 14 SRAMs had an access point, because the
floorplan placed the SRAMs exactly where it asked, off the track grid of
their M4 pins. The floorplan now lets ``place_macro`` snap each SRAM onto
the tracks, a shift of a few nanometres, and the keep-out strip in front of
its pins follows the snapped place. The outline and regions are unchanged,
and the floorplan and slice checks pass.

The table gives every stage of that run from synthesis on (flow of commit
d6bd443). Timing is at SS for setup and at FF for hold.

============================  ==========  ==========  =============
Figure                        Placed      Tree        Global route
============================  ==========  ==========  =============
Parasitics                    placement   placement   global routes
Setup WNS                     +8.5 ps     -1.3 ps     -167.4 ps
Setup TNS                     0 ps        -1.7 ps     -18,949 ps
Hold WNS                      +17.3 ps    +10.2 ps    -12.5 ps
Instances                     125,529     128,021     128,021
Cell area, um2                20,888.2    21,195.2    21,195.2
============================  ==========  ==========  =============

The tree of ``clk`` reaches 21,064 sinks, seven levels deep::

  [INFO CTS-0901]  Latency 270.7 - 286.2 ps, skew 15.5 ps, largest slew at a register 37.4 ps, wire 21979 um
  [INFO CTS-0901]  Latency 66.0 - 66.6 ps, skew 0.6 ps, largest slew at a register 20.7 ps, wire 146 um

Hold repair added 1,786 buffers (121 in the setup pass, 1,665 in its own).
Every SRAM clock pin sits on a leaf net of the register tree.

Global routing ended without overflow after its extra rounds, so the
detailed router ran. Its results are in the next table.

================================  ==============
Figure                            Value
================================  ==============
Global route wire                 1,328,805 um
Detailed route wire               1,068,644 um
Router violations left            5
Global route runtime              4.5 s
Detailed route runtime            58 s
Clock stage runtime               about 50 s
Floorplan to routed DEF           about 2.5 min
================================  ==============

The tightest global route area was::

  [INFO GRT-9011] Tightest area (183.5, 78.7) (185.8, 80.9) um: 120% of what detailed routing can fill; 18.0% of the die is above 100%.

All five router violations are M4 metal spacing at SRAM pins, four at
x = 99.0 um beside the second bank of each bin SRAM pair and one beside
``u_result.u_sram_res1.u_ram``::

  [WARNING DRT-9910] 5 violations are left after 4 rounds; this layout does not close.

``make gds`` merged the cells' GDS under the routed DEF. The SRAMs have no
GDS and stay empty cells.

3. Open points
==============

Setup at global route misses by 167 ps and hold by 12.5 ps, and no repair
runs on global routes yet. The worst path starts at an SDFHx1 in
``u_summary`` that drives 28.5 fF at 448 ps of slew, which the placement
estimate had priced far lower. Repair on global routes, and timing on
extracted parasitics after detailed routing, come next. The five spacing
violations at the SRAM pins need the pin strips or the pin access looked
at. The clock gate ``u_jones_gate.u_icg`` is clocked about 190 ps ahead of
the registers, which costs its enable path about 200 ps of setup skew. The
planned trunk and H-tree are not built, and the gated branches' balance is
unchecked. None of these stages runs in continuous integration, and no
sign-off group has been run on the routed layout.
