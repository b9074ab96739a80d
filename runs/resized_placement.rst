================================================
Run record: outline resized to the design's list
================================================

1. Cause
========

The first synthesis ran on RTL that its authors were still writing, before
``design.json`` existed. Its Jones unit held 93,704 cells, and the outline
sized from it left the netlist of the design's own file list, synthesized a
few hours later, at 47% of the core. The 63% starting utilization of the
requirements no longer held, so the outline was sized again from the first
synthesis of the ``design.json`` file list, and the whole flow ran again on
it (commit d7b8c0a).

2. Cells by unit
================

The table gives the cells, registers and area (SRAMs included) of each
top-level instance of that synthesis, LVT and RVT at SS.

=====================  =======  =========  =========
Unit                   Cells    Registers  Area um2
=====================  =======  =========  =========
``g_fft[0..3]``         34,926   8,644      5,638.9
``u_jones``            48,721   6,428      6,971.6
``u_fit``              7,417    1,428      1,082.2
``u_summary``          8,487    2,210      1,271.8
``u_sched``            4,705    1,476      1,541.4
``u_capture``          1,137    424        200.8
``u_result``           532      156        764.1
``u_regs``             1,178    296        175.3
``u_port``             172      80         33.3
resets, gates, top     630      4          36.6
Total                  107,905  21,146     17,716.0
=====================  =======  =========  =========

The block is 1.27 times the planned 85,000 cells and just under the 110,000
that one sign-off level fits. The four FFT pipes hold 8,685 to 8,787 cells
each, so ``FFT_PIPES`` stays at 4, which the 64-cycle throughput goal needs.

3. Before and after
===================

The table sets the two outlines side by side.

=========================  =====================  =====================
Figure                     First synthesis        Design's file list
=========================  =====================  =====================
Cells                      157,373                107,905
Cells and macros, um2      27,052                 19,413
Core, um                   262.656 x 164.160      222.480 x 139.050
Starting utilization       63.0%                  63.1%
Placed utilization         65.3%                  65.3%
Setup WNS at placement     -111.4 ps              -129.6 ps
Setup TNS at placement     -123,543 ps            -99,557 ps
Hold WNS at placement      -8.7 ps                -8.7 ps
Instances after placement  172,470                118,210
=========================  =====================  =====================

4. Placement
============

The placement script gives these region utilizations (cells, taps and SRAMs
over the full core height).

========  =======  =======  ========  ===========
Region    West um  East um  Area um2  Utilization
========  =======  =======  ========  ===========
West      1.08     14.43    1,007.8   54.3%
FFT       14.43    83.40    6,620.0   69.0%
Bins      83.40    101.20   1,656.2   66.9%
Jones     101.20   203.54   9,084.8   63.8%
East      203.54   223.56   1,846.5   66.3%
========  =======  =======  ========  ===========

The slice stage fixed 8,814 registers (6,880 in 60 FFT groups, 1,934 in 41
Booth groups). Chains 0 to 14 hold 1,404 or 1,405 flops, chain 15 holds 82,
and the scan enable reaches all 21,146 scan flops through buffers with at
most 25 loads a net. Global placement ended at an overflow of 0.099.

The worst setup endpoints at placement, one per unit, are these::

  u_jones.u_pdl.u_root.g_stage[3].g_carry.remainder_q[9]   -129.6
  u_jones.u_dgd.u_phase_x.sum_q[15]                        -115.5
  u_fit.u_phase.angle_n_q[19]                              -108.5
  u_jones.u_det.u_det_im.sum_q[5]                          -102.4
  u_jones.u_det.u_norm_upper.sum_q[6]                       -96.1

The worst path starts at an SDFHx1 that drives 16.1 fF at 209 ps of slew
(138 ps clock to output) into a square root stage. Placement repairs only
slew and load, so such flops keep their smallest size until timing repair.

5. Checks
=========

The floorplan check, the slice check and both fault targets behaved as in the
first placement. ``make early`` gave SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passed. ``make equiv`` proved the
synthesized netlist equal to the RTL in under a minute (EQUIVALENT, exit 0),
with both resets named, registers without a reset free after it and
``scan_en`` at 0. Without the resets named, the same job had ended after 45
minutes without an answer. ``signoff run --only lock,design`` passed.

6. Trials
=========

Two scratch runs show what closes the placed miss. Synthesis with SLVT added
gave 106,410 cells, 8,985 of them SLVT (8.4%, against a limit of 28%), and a
placed WNS of -103.8 ps with a TNS of -48,917 ps. SLVT therefore halves the
TNS without closing it, and the flow keeps LVT and RVT.

The clock tree stage of the flow (the tree builder's own tree, not yet the
planned trunk and H-tree) followed by the SDC read again and timing repair
gave a setup WNS of +1.7 ps, TNS 0 and a hold WNS of +10.1 ps with placement
parasitics, at 126,656 instances and 67.9% utilization. Latency was 287 to
298 ps at the flops, 11 ps of skew. The slice check still passed on that
database. Extracted parasitics, routing and the gated branches' balance are
not judged yet.

7. Port buffers
===============

Sign-off asks for a buffer at every port that switches, so placement now
buffers the ports (149 inputs and 116 outputs) and gives the scan enable one
root buffer above the chains' trees and the clock gates' test enables. The
run after that change gave a setup WNS of -129.6 ps, a TNS of -99,190 ps and a
hold WNS of +9.4 ps at 118,475 instances: the input buffers cover the 10 ps
of hold uncertainty at the tap pin registers. All four checks passed again.
