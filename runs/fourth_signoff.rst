=====================================================
Run record: spare cells, setup view and release 1.0
=====================================================

1. Spare cells
==============

The block now carries 48 groups of spare cells for metal-only ECOs (plan,
section 7.7). The place stage creates them after global placement and
scan stitching, shares them among the regions in proportion to their
placed logic, and puts each group at the logic's centroid in one tile of
its region. Every input is tied to the group's TIELO cell, the gates and
tie cells carry dont_touch, and the flops stay free for the tree builder.
The floorplan check counts the groups, traces every spare pin to its tie
cell or to ``clk``, and gives the distance from each register to the
nearest group. Its fault run takes one spare input off its tie net and
fails on it.

The table gives the routed layout of commit 92c8d87, which the later
commits keep, from ``make checks-routed``.

=================================  ===================  ===================
Figure                             With spares          Without spares
=================================  ===================  ===================
Utilization, core                  68.6%                68.3%
Region west                        56.2%                56.0%
Region fft                         72.4%                72.1%
Region bins                        68.2%                68.0%
Region jones                       67.6%                67.4%
Region east                        61.3%                61.1%
=================================  ===================  ===================

The spares take 576 cells and 71.4 um2. Half of the registers have a group
within 9.8 um and all within 29.2 um.

2. Setup view of the flow
=========================

From the clock tree on, the flow leaves ``scan_en`` free, so that hold
repair sees the shift paths. With the spares in, the Liberty model written
from the routed block set a minimum period of 723 ps on ``clk``, while the
flow reported 0.6 ps of routed setup slack. A session with the functional
SDC alone showed the cause: two FFT twiddle multiplier paths missed by
14.3 and 1.8 ps once the scan flops' test enables were held at 0, and with
them free the timer reported neither, because it dropped the setup check
of a rising D on those scan flops.

.. code-block:: text

    scan_en free:              worst slack max 0.65
    SE pins of the scan flops at 0:
    g_fft[0].u_fft.u_twiddle2.u_cmult.u_imag.sum_q[3]$_DFF_P_/D   917.26  931.60  -14.34 (VIOLATED)
    g_fft[2].u_fft.u_twiddle2.u_cmult.u_real.carry_q[9]$_DFF_P_/D 916.01  917.82   -1.81 (VIOLATED)

Holding ``scan_en`` at 0 on its port would have hidden more, since the
always-enabled clock gates take its inverse as their enable, and a gate
with a constant enable passes no clock edge in the timer. The flow now
holds the SE pins of the scan flops at 0 for setup repair, the SLVT swaps
and the setup reports, and frees them again for hold repair. The Liberty
models are written the same way, which also times the registers behind
the always-enabled gates, which the earlier models had left out.

=================================  ===================  ===================
Flow figure                        Commit f458d9b       Commit 92c8d87
=================================  ===================  ===================
Setup after the clock tree         -20.1 ps             -19.3 ps
ECO setup, as reported             +0.6 ps              +1.0 ps
ECO setup, SE pins at 0            -14.3 ps             +1.0 ps
ECO hold                           +10.6 ps             +11.1 ps
SLVT share                         2.1%                 1.4%
Model minimum period at SS         723.3 ps             708.0 ps
=================================  ===================  ===================

3. Full sign-off
================

Run ``full9`` judged the layout of commit 6192918, which the flow builds
from commit 92c8d87 on, under the completed limits: the outline goal and
the port budgets of the functional ports in both modes. It was started
with ``--record``, so runs/signoff.csv holds its figures.

It ended in SIGNOFF PASS. From its report:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 2320 s
    PASS  ir           2 of 2 items passed, 3956 s
    PASS  drc          3 of 3 items passed, 4782 s
    PASS  mutants      2 of 2 items passed, 5029 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pennar_jma: 29 passed; not applicable: frozen, antenna, levels, faults, record

The goals check judged both goals of the limits: ``die_area_um2`` at
31,721 um2 (at most 31,721.5) and ``bench_snapshot_cycles`` at 64 (at most
64). The table gives its figures next to those of run ``full7``.

=================================  ===================  ===================
Figure                             full7                full9
=================================  ===================  ===================
Setup slack, func SS               +4.5 ps              +3.1 ps
Hold slack, worst                  +10.1 ps (FF)        +10.8 ps (FF)
Shift setup at SS                  +5.54 ns             +5.95 ns
Worst slew at SS                   0.263 ns             0.219 ns
Clock latency, skew, slew          283 ps, 32.1 ps,     271 ps, 41.0 ps,
                                   21.8 ps              22.6 ps
Placed cells, cell area            122,160, 19,346 um2  123,275, 19,436 um2
Die area                           31,721 um2           31,721 um2
Wire length, vias                  470,378 um,          472,338 um,
                                   1,034,031            1,027,621
Router and deck markers            0 and 0              0 and 0
Power, clock power, TT             189.4 mW, 15.0 mW    190.1 mW, 15.5 mW
Static drop, VDD and VSS           0.87%, 1.06%         0.87%, 1.14%
Coverage, lines and branches       99.8%, 99.1%         99.8%, 99.1%
Mutants, all and control           30/30, 16/20         30/30, 16/20
=================================  ===================  ===================

The placed cells include the 576 spares. Sign-off's extraction reads
68.0 pF of wire capacitance, and the flow's own reads more, so the flow's
routed setup (+1.0 ps) stays below sign-off's. The rebuilt check found
the committed LEF and Liberty equal to those that ``make views`` built
from the same layout.

The project's own checks pass on the same layout, among them the mutant
proofs and the abstract check. The continuous-integration script, run on
a clean clone of commit 5390b1d with an empty home folder, rebuilt the
layout and passed in 21 minutes.

4. Worst paths
==============

The five worst setup paths of the ``func`` mode at SS in run ``full9``,
register to register in ``clk``, are listed below. Each has a data path of
655 to 668 ps. The 5% derates put the launch clock 40 to 54 ps after the
capture clock, and clock reconvergence gives back 12 to 37 ps of that.

====  =================================================  ======================================================  ================================  =======
Rank  Start point                                        End point                                               Class                             Slack
====  =================================================  ======================================================  ================================  =======
1     ``u_fit.u_phase.below_q[9][5]``                    ``u_fit.u_phase.partial_n_q[19]``                       fit phase, CORDIC angle sum       +3.1 ps
2     ``u_jones.u_dgd.sum_re_q[3]``                      ``u_jones.u_dgd.u_phase_y.carry_q[20]``                 DGD arithmetic, multiplier        +4.5 ps
3     ``u_jones.u_dgd.u_phase_vector.x_q[4][10]``        ``u_jones.u_dgd.u_phase_vector.y_q[5][10]``             DGD arithmetic, CORDIC iteration  +5.1 ps
4     ``u_jones.u_dgd.u_disc_im.product_q[8]``           ``u_jones.u_dgd.u_scale_delay.g_line.delay_q[0][5]``    DGD arithmetic, scale             +5.7 ps
5     ``g_fft[1].u_fft.u_twiddle1.coefficient_im_q[2]``  ``g_fft[1].u_fft.u_twiddle1.u_cmult.u_real.sum_q[12]``  FFT twiddle multiplier            +5.7 ps
====  =================================================  ======================================================  ================================  =======

What limits each path:

1. The partial angle of the fit's phase CORDIC, summed from the table terms
   that the known direction bits select. The sum ripples through nine
   majority cells, 22 stages in all, behind 70 ps of clock to output.
2. The Booth partial products and the carry-save tree of the DGD
   phase multiplier, 15 stages. The start flop's clock to output is
   88 ps, at a 50 ps output slew.
3. One vectoring iteration of the DGD phase CORDIC, an add or subtract
   whose direction comes from the previous sign, 18 stages.
4. The length of the discriminant product, which sets the common scale of
   t and s: wide OR cells (OR5, AO331) that find the leading one, then the
   scale's adder, 16 stages.
5. The twiddle coefficient bit fans out to the Booth select of every
   partial product, 104 ps of slew at that XOR, then 12 stages.

The worst hold path at FF is a scan hop in FFT pipe 1, where one flop's QN
drives the next flop's SI with no cell between them:

====================================================  ====================================================  ========
Start point                                           End point                                             Slack
====================================================  ====================================================  ========
``g_fft[1].u_fft.u_stage3.delay_re_q[1][9]``          ``g_fft[1].u_fft.u_stage3.delay_re_q[2][10]``         +10.8 ps
====================================================  ====================================================  ========

Its data path is the flop's 36 ps clock to output. The capture flop sits
on another leaf of the same gate's tree, 28.7 ps later than the launch flop
with the derates, and clock reconvergence gives back 20 ps.

So the fit phase CORDIC's angle sum now holds the margin at SS (3.1 ps), with the
DGD arithmetic 1.4 ps behind it. In run ``full7`` the DGD arithmetic held
it (4.5 ps).

5. Surviving mutants
====================

The same four control mutants survive the bench in every run (95, 99, 101
and 110). No bench run can catch them, and findings R3-4 to R3-6 of the
review table give the reason for each. ``make mutant-proofs`` proves at
unit level that 95, 99 and 110 change no port under the plan's schedule,
and for 101 that no work is in flight when its gate would close. The
proof that 101 changes no port did not finish and is not claimed. Each
proof's fault run relaxes one assumption and must find a counterexample.
The clock gate checker of ``make gate-sim``, which catches 101, cannot be
given to sign-off as an extra bench, since it reads enables inside the
design. A trial run of the mutants check with it as an extra bench failed
to build the bench on the mutated netlist.

6. Release run
==============

Run ``rel2`` is the release run of release 1.0. A clean clone of commit
2d4365e, with an empty build folder, ran ``make release THREADS=8``: the
flow rebuilt the layout (final DEF and netlist equal, byte for byte, to
those of run ``full9``), the views, the project's own checks with their
fault runs, all passing, and then the sign-off command with the release
bars. It took 93 minutes. From its report:

.. code-block:: text

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        36 of 36 items passed, 1881 s
    PASS  ir           2 of 2 items passed, 2725 s
    PASS  drc          3 of 3 items passed, 4089 s
    PASS  mutants      2 of 2 items passed, 4358 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pennar_jma: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal those of run ``full9``: setup +3.1 ps at SS, hold
+10.8 ps at FF, 190.1 mW, 472,338 um of wire. At a release the mutants
check counts the main bench alone, which is all that it had.

7. Not checked
==============

- The deck ran on 69 of the die's 345 windows, as in every run.
- The netlist as routed, tap gates included, is still undecided by the
  project's equivalence checker; the folded copy is proved.
- Setup at SS has 3.1 ps to spare in sign-off. The flow's own extraction,
  which reads more wire capacitance, gives 1.0 ps.
- Mutant 101 is not proved to change no port.
