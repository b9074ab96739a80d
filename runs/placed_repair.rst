=====================================
Run record: setup repair at placement
=====================================

1. Cause
========

The placement stage repaired only slew and load, so every cell kept the size
and threshold voltage that synthesis gave it. Placed timing at SS missed the
709 ps clock by 129.6 ps with a TNS of -99,190 ps. The worst paths ran
through the Jones PDL square root stage, the DGD Booth trees, the fit phase
and the determinant trees. Many started at an SDFHx1 driving about 16 fF.

2. Fix
======

Placement now ends with ``repair_timing -setup`` on placement parasitics,
aiming 15 ps above zero to leave room for the clock tree and the routed
wires, followed by ``detailed_placement``. The sliced registers are marked
do-not-touch during repair, because a larger flop would no longer fit its
slot, and are freed again afterwards.

Repair buffers some flop outputs with inverter pairs. That hid 1,087 scan
inputs and outputs from the chain trace of the floorplan check, which
follows buffers only. Each such load now gets a buffer of its own at the
chain's source, on the last net before the first inverter. Moving the load
itself back to the flop output was tried first and cost 170 ps, since it
hung the long chain wire on the critical flop outputs.

3. Before and after
===================

The table compares the placed stage before and after the change, at SS
with ideal clocks and placement parasitics.

=======================  ============  ============
Figure                   Before        After
=======================  ============  ============
Setup WNS                -129.6 ps     +8.4 ps
Setup TNS                -99,190 ps    0 ps
Hold WNS                 +9.4 ps       +17.3 ps
Instances                118,475       124,717
Cell area, um2           20,238.5      20,804.8
Buffers added, removed   0, 0          8,526, 3,625
Cells resized            0             101,746
=======================  ============  ============

Of the resized cells, 60,404 changed threshold voltage (RVT to LVT mostly)
and the rest changed size. Repair takes about 10 s on 8 threads.

The worst setup endpoints after repair::

  u_jones.u_det.u_det_re.sum_q[11]$_DFF_P_/D        8.4 (MET)
  u_fit.u_unwrap.unwrap_n_q[21]$_DFF_P_/D          13.0 (MET)
  u_jones.u_det.u_det_im.sum_q[12]$_DFF_P_/D       13.5 (MET)
  u_jones.u_det.u_norm_upper.sum_q[11]$_DFF_P_/D   13.9 (MET)

4. Trials
=========

Two scratch runs without logic rebuilding kept more of the miss. With
``set_opt_config -keep_logic 1`` the stage ended at -23.2 ps (TNS -991 ps),
and with ``-skip_remap`` at -18.0 ps (TNS -355 ps). Both still hid scan
inputs behind inverters, so the flow keeps full repair with rebuilt cones.

5. Checks
=========

``make place checks early`` passed from a clean build: the floorplan check,
the slice check, both fault targets, and the early sign-off run (lock,
placement, exceptions, constrained and sdc). Equivalence still covers the
synthesized netlist only, so the 1,972 cones rebuilt by repair are not
proven, and neither is the placed netlist with its scan buffers. The gain
is judged with ideal clocks. The clock tree and routing stages have not been
run on this placement.
