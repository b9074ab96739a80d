=================================
Run record: planned clock tree
=================================

1. Tree
=======

The clock stage now builds the tree of the architecture (section 9) in
place of the tree builder's own. One BUFx24 sits at the southwest clock
pin and drives the root, a BUFx24 at the core centre. The root drives four
BUFx24 at the quadrant centres, and each quadrant buffer drives the gates
at the four taps of its quadrant, the centres of a 4 x 4 grid over the
core. Trunk and H-tree nets carry a non-default rule of double width and
spacing on M6 and M7. These cells are placed by script, fixed as FIRM and
marked do-not-touch, so the tree builder and the repairs leave them alone.

Every tap region holds one gate for each unit with sinks in it. A unit's
own gate moves to the region with most of its sinks, and clones with the
same enable and test enable serve its other regions. A unit with fewer
than 16 sinks in a region hangs them on its gate in the nearest region
instead, because a gate over a handful of sinks gets a shallow tree that
the others cannot be balanced against. Ungated registers get an
always-enabled gate in each region. All gates are ICGx3, because ICGx1
gave edges of about 55 ps on the region trees and 24 ps more insertion
delay.

The tree builder then runs only on the gate outputs and on ``reg_clk``.
Each SRAM clock pin gets a BUFx16f of its own near the pin, fed from the
net above the nearest leaf buffer behind an always-enabled gate, so the
SRAM sits at the depth of the registers around it and its 25 fF pin does
not slow a register leaf. Gate trees that end early get BUFx2 delay
buffers ahead of their gate until every gate's latest sink lies within
10 ps of the latest gate's.

The stage placed 40 gates (6 units' own, 20 clones, 14 always-enabled),
42 delay buffers and 14 SRAM buffers. The tree builder added 1,346 buffers.

2. Always-enabled gates
=======================

An ICG whose enable or test enable is tied high passes no rising edge in
OpenSTA, because the tied pin selects the conditional falling arc and
disables the unconditional one. The registers behind such a gate are then
unclocked. The always-enabled gates therefore take their enable from the
output of the core reset synchronizer and their test enable from an
inverter on the same net. The gate is open whatever that net holds, and
neither pin is constant for the timer. The glitch that the inverter delay
could cause at a reset edge arrives while the clock is high and the latch
is closed, and the gating checks time it.

OpenSTA, run on the netlist of the clock stage at SS with the functional
SDC, finds all 21,160 register clock pins with a rising arrival, and its
unconstrained endpoints are the same 18 as before the tree (scan inputs
behind false paths and the first stage of each reset synchronizer)::

  Warning: There are 18 unconstrained endpoints.

The same netlist with one always-enabled gate tied to TIEHI and TIELO
gives 156, the 138 registers of that gate among them.

3. Results
==========

Both trees were built on the same placed database of the main flow, by
the clock stage with the same repairs. Insertion delay and skew are those
of ``make clock-tree-report``, over every register and SRAM clock pin at
placement parasitics, each corner alone, without derates. Timing is after
setup repair at SS and hold repair at FF, at placement parasitics.

=============================  =============  ===============
Figure                         Stock tree     Planned tree
=============================  =============  ===============
Insertion at SS, ps            284.6 - 352.6  290.5 - 318.5
Skew at SS, ps                 68.0           28.0
Insertion at FF, ps            164.3 - 218.0  187.3 - 204.6
Skew at FF, ps                 53.7           17.3
Setup WNS, ps                  -7.7           -3.7
Setup TNS, ps                  -42.1          -13.0
Hold WNS, ps                   +10.0          +10.1
Hold buffers                   1,801          1,008
Instances                      127,731        127,619
Cell area, um2                 21,141.1       21,234.1
=============================  =============  ===============

The stock tree fails the skew limit at SS. Its bin SRAM pins hang on
register leaves and arrive up to 68 ps after the earliest register, and
its registers alone spread over 48 ps, gated ones included. The check
prints::

  FAIL clock clk at slow: insertion 352.6 ps (limit 380), skew 68.0 ps (limit 60), 0 unclocked
  PASS clock clk at slow: insertion 318.5 ps (limit 380), skew 28.0 ps (limit 60), 0 unclocked

The fault run of the check hangs the latest sink on the clock port's net
and fails, as it must::

  FAIL clock clk at slow: insertion 371.4 ps (limit 380), skew 193.3 ps (limit 60), 0 unclocked

Paths between gate regions diverge at the root or a quadrant buffer, so
about 220 ps of their clock paths carry the 5% derates without
reconvergence credit. Repair closed most of that. The worst paths left
are Booth tree registers in ``u_jones.u_dgd`` and ``u_jones.u_det``.

4. Equivalence
==============

The netlist of the clock stage was checked against the RTL with
``scan_en`` held at 0 and the scan outputs taken off both sides, since
the stitched chains drive them. The routed-netlist target of the Makefile
keeps the scan outputs and reports ``scan_out[10]`` as the first
difference on a stitched netlist. The check ended without a verdict after
2,426 s of its budget. It found no partner for 9,609 registers, and it
notes that the designs differ if the clocks do not tick in step at first,
which is what a register behind a gate does before the gate's latch has
seen the clock low. A second run that counted the reset in rounds of
both clocks also ended without a verdict, after 1,225 s, having found no
relation between the registers. Equivalence after the tree is therefore
not shown.

5. Open points
==============

The route stage still sets the clock layers to M4-M7 for every clock net
that reaches no register, so the trunk and H-tree may leave M6 and M7
there. Insertion delay and skew were not measured on routed or extracted
parasitics. The delay buffers come in steps of about 20 ps at SS, which
leaves the gate trees within about 10 ps of each other. The SRAM clock
procedures of the stock flow in ``flow/lib/clock.tcl`` are no longer
called.
