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

The run started from the placement of the setup repair record (setup WNS
+8.4 ps at placement). Timing in this table is at SS for setup and at FF
for hold.

=============================  ==================  ==================
Figure                         After the tree      At global route
=============================  ==================  ==================
Parasitics                     placement estimate  global routes
Setup WNS                      -10.3 ps            -91.4 ps
Setup TNS                      -133 ps             -5,315 ps
Hold WNS                       +10.0 ps            -16.2 ps
Instances                      127,662             127,662
Cell area, um2                 21,090.2            21,090.2
Stage runtime (8 threads)      47 s                10 s
=============================  ==================  ==================

The tree of ``clk`` has 1,155 buffers over 21,064 sinks, seven levels deep::

  [INFO CTS-0901]  Latency 266.7 - 277.7 ps, skew 11.0 ps, largest slew at a register 37.2 ps, wire 21878 um
  [INFO CTS-0901]  Latency 61.8 - 62.7 ps, skew 0.9 ps, largest slew at a register 23.2 ps, wire 126 um

Hold repair added 1,849 buffers (60 in the setup pass, 1,789 in its own).
The floorplan check and the slice check pass on the clock stage's DEF, and
every SRAM clock pin sits on a leaf net of the register tree.

Global routing ended without overflow after five extra rounds (23,738
tracks short in the first routes), with 1,296,732 um of wire and 951,653
vias::

  [INFO GRT-9011] Tightest area (188.1, 77.5) (190.4, 79.8) um: 121% of what detailed routing can fill; 17.7% of the die is above 100%.

3. Open points
==============

The detailed router stopped before routing with DRT-0073. None of the 1,000
signal pins of the 14 SRAMs has an access point, because the SRAMs are
placed off the track grid of their pin layer. The floorplan must place
them on tracks before detailed routing can run, so there is no router DRC
count and no GDS yet.

Setup at global route misses by 91 ps and hold by 16 ps, and no repair runs
on global routes yet. The clock gate ``u_jones_gate.u_icg`` is clocked about
190 ps ahead of the registers, which costs its enable path 202 ps of setup
skew. The planned trunk and H-tree, the gated branches' balance and any
extracted timing are unchecked. These stages are not part of continuous
integration.
