======================================
Run record: first placement of the top
======================================

1. What ran
===========

``make place`` took the netlist of the first synthesis (157,373 cells, see
the synthesis record) through the floorplan, the scan flop swap, the slice
placement, timing-driven global placement at a target density of 0.72, scan
stitching, electrical repair and legalization, all at 8 threads on the fixed
262.656 x 164.160 um core. The layout stages took under two minutes. The
floorplan check, the slice check, both of their fault targets and the early
sign-off of the placed DEF followed.

2. Floorplan, scan and slices
=============================

The four input SRAMs sit flush with the west edge at the north end of their
bands, the eight bin SRAMs in pairs at the middle of the bands, mirrored so
that their pins face east, and the two result SRAMs flush with the north-east
corner, pins facing west. All 30,564 flops became SDFH scan flops after the
floorplan. The chains were stitched by location after global placement:
chains 0 to 14 hold 2,032 or 2,033 flops of the ``clk`` domain each, and
chain 15 the 82 flops of the ``reg_clk`` domain. The slice stage fixed 10,136
registers before global placement: 6,880 in 60 FFT groups (delay lines, stage
and twiddle output registers, in two tiers per band) and 3,256 in 59 Booth
sum and carry groups, 16 of them in the FFT twiddle multipliers.

The placement script reports the utilization of each region (cells, taps and
SRAMs over the region's full height) as the table shows.

========  =======  =======  ========  ===========
Region    West um  East um  Area um2  Utilization
========  =======  =======  ========  ===========
West      1.08     16.84    1,044.7   40.4%
FFT       16.84    98.26    9,358.7   70.0%
Bins      98.26    119.28   2,362.2   68.5%
Jones     119.28   240.10   12,929.5  65.2%
East      240.10   263.74   2,480.8   63.9%
Core      1.08     263.74   28,175.8  65.3%
========  =======  =======  ========  ===========

The core started at 63.0% with scan flops, taps and SRAMs and ends placement
at 65.3% with 172,470 instances, after the scan enable tree and the buffers
of timing-driven placement and repair. Global placement ended at an overflow
of 0.099.

3. Timing at placement
======================

Timing is at SS with 5% derates, the locked uncertainty, ideal clocks and
placement parasitics, in the functional mode.

=============  ===========
Figure         Value
=============  ===========
Setup WNS      -111.4 ps
Setup TNS      -123,543 ps
Hold WNS       -8.7 ps
Electrical     no violation
=============  ===========

The worst setup paths are logic depth in one cycle, as these lines of
``placed_setup_endpoints.txt`` show::

  g_fft[1].u_fft.u_twiddle1.u_cmult.u_imag.sum_q[13]       -111.4
  u_jones.u_dgd.u_root.g_stage[4].g_carry.remainder_q[13]  -110.9
  u_jones.u_dgd.u_ad.u_real.sum_q[19]                      -105.8
  g_fft[1].u_fft.u_stage2.delay_im_q[0][11]                -103.1
  u_jones.u_det.u_bc.u_imag.sum_q[18]                       -97.8

The worst one runs from a twiddle coefficient register through the Booth
recoder and the whole carry-save tree of a 14 x 12 product into ``sum_q``. Its
first cell is an SDFHx1 driving 14.5 fF at 232 ps of slew, 170 ps of
clock-to-output, which repair after the clock tree will size. The rest is
eleven levels of XOR and majority cells, over 590 ps at SS. The square root
stages of the DGD path and the butterfly rotate select of FFT stage 2 follow.
Hold misses by 8.7 ps only from the tap input pins (minimum input delay 0
against 10 ps of hold uncertainty) into their pin registers.

4. Checks
=========

``make check-floorplan`` passed: outline 1.600:1, starting utilization
62.9%, SRAM places and orientations, keep-outs and pin strips, pin sides,
routing layers and supply pins, and all sixteen chains traced in the DEF
through the repair buffers. ``make check-floorplan-fault`` moved
``tap_data[25]`` to the north edge and the check failed on it, as it must.
``make check-slices`` passed: every sliced register inside its slot, one row
per bit in bit order in 402 columns, none outside. ``make check-slices-fault``
swapped the places of two bits and the check failed on it. The early sign-off
on ``placed.def`` gave SIGNOFF PARTIAL with lock, placement (taps), sdc,
constrained and exceptions passed.

5. Failed or unchecked
======================

Setup misses by 111 ps, which the clock tree stage's repair will not close
alone: the Booth multipliers and DGD square root need another pipeline stage
or SLVT cells, and SLVT is not in use yet. ``design.json`` did not exist yet,
so the early sign-off ran from a copy of the configuration under ``build/``
that points at a draft of it, and ``make early`` itself was not run. The
equivalence proof of the synthesized netlist against the RTL had not passed
when this record was written. A first attempt without the resets named ended
in no answer (exit 2, 782 registers without a partner).
