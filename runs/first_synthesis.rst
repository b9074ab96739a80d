=======================================
Run record: first synthesis of the top
=======================================

1. What ran
===========

``make synth`` built the whole of ``pennar_jma`` at ``FFT_PIPES`` = 4 from the
RTL in the working tree at commit 10636b4, where several units were not yet
committed by their authors. Synthesis read the LVT and RVT cells of the ASAP7
SS corner (0.63 V, 100 C) and the three SRAM views, with the functional
constraints, registers kept by name and polarity, and 8 threads. It took 22 s
of wall time. SLVT was left out.

2. Cells by unit
================

The table gives the cells, registers and area (SRAMs included) of each
top-level instance, with the plan's estimate beside it.

=====================  =======  =========  =========  ==========
Unit                   Cells    Registers  Area um2   Plan cells
=====================  =======  =========  =========  ==========
``g_fft[0]``           8,769    2,161      1,415.5    8,000
``g_fft[1]``           8,744    2,161      1,412.7    8,000
``g_fft[2]``           8,770    2,161      1,413.0    8,000
``g_fft[3]``           8,757    2,161      1,413.1    8,000
``u_jones``            93,704   14,993     13,285.8   40,000
``u_fit``              11,940   2,445      1,751.2    7,000
``u_summary``          8,417    2,112      1,249.4    3,000
``u_sched``            4,454    1,468      1,527.4    1,500 (with capture)
``u_capture``          1,104    423        198.8
``u_result``           511      143        758.6      500
``u_regs``             1,035    252        153.6      1,000 (with port)
``u_port``             170      80         33.2
resets, gates, top     1,001    4          55.6
Total                  157,373  30,564     24,668.0   85,000
=====================  =======  =========  =========  ==========

Inside the Jones unit the DGD path (``u_dgd``) holds 63,136 cells, the
determinant 12,418 and the PDL path 10,710. Of all cells 31% are LVT and 69%
RVT.

3. Findings
===========

The block is 1.85 times the planned 85,000 cells and above the 110,000 cells
that sign-off of one ASAP7 level fits on this machine. The FFT pipes are near
their estimate, so ``FFT_PIPES`` stays at 4: one pipe is 8,760 cells, a single
pipe would still leave about 131,000, and any value below 4 misses the
64-cycle throughput goal. The excess lies in the Jones DGD path, which is 1.6
times the whole Jones estimate, and in the fit and summary units. The plan
must be resized there before RTL freeze.

The synthesis estimate misses the 709 ps clock by 24 ps, on the ``tap_ready``
output, where the estimate counts the whole clock tree against the output
delay. With ideal clocks the worst register path is 266 ps short, in the Jones
unit.

The outline was sized from this netlist with its 30,564 flops counted as SDFH
scan flops: 27,052 um2 of cells and macros and about 4,200 taps at 63% give a
core of 262.656 x 164.160 um (1.600:1), against 206 x 129 um in the plan. Its
numbers stand in ``flow/pennar_jma/setup.tcl``.

4. Not checked
==============

No equivalence proof of this netlist completed (section 5 of the placement
record), and the bench did not run on it.
