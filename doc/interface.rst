=======================
pennar-jma interface
=======================

1 Design
========

pennar-jma takes snapshots of equalizer taps on a valid/ready stream from the west, sends a
four-beat summary of every snapshot on a 64-bit valid/ready stream to the east, and is controlled
through a request/acknowledge register port on the north edge. The core runs on ``clk`` (709 ps, 625
ps in releases 1.3 and 1.3.1) and the register port on ``reg_clk`` (5 ns), which is asynchronous to
it. The arithmetic behind every field is specified in doc/plan.rst, section 4, and the schedule in
section 2 there.

Every port is registered at the boundary, inputs into a flop near the pin and outputs from a flop
near the pin. The one exception is ``res_ready``, which drives the load enable of the result output
register and the FIFO read in the cycle in which it is high.

This text describes releases 1.1.1, 1.2.1 and 1.3.1 of the block, and 1.1, 1.2 and 1.3 before
them, which differ only in layout and clock: 1.2 is the same netlist in a smaller outline, 1.3 the
same netlist laid out for a ``clk`` of 625 ps (1.6 GHz), and 1.1.1, 1.2.1 and 1.3.1 are 1.1, 1.2
and 1.3 with synchronizer flops on a faster threshold flavour (three in 1.1.1 and 1.2.1, one in
1.3.1). Firmware sees the same block, ID included.
Release 1.0 differs in two register fields only, and section 6.5 gives them.

Every latency in ``clk`` cycles is the same in all releases. An idle block gives the first beat
of a snapshot's summary 287 cycles after the snapshot's last analyzed beat (its ``tap_last`` beat,
or beat 31 of a long snapshot) at ``FFT_PIPES`` = 4, 351 at 2 and 3 and 479 at 1. At 4 that is
203.5 ns at 709 ps and 179.4 ns at 625 ps, and the block takes 64 cycles per snapshot in sustained
operation. A long snapshot's summary can therefore leave before its dropped beats end.

2 Ports
=======

2.1 Port list
-------------

The table lists the ports of ``pennar_jma`` by interface, with the edge of the die on which they
are placed.

===============  ===  =====  ==========  ==========  ====================================
Port             Dir  Width  Clock       Edge        Notes
===============  ===  =====  ==========  ==========  ====================================
``clk``          in   1      core        south       at the southwest corner
``rst_n``        in   1      async       south       core reset, beside ``clk``
``tap_valid``    in   1      clk         west
``tap_last``     in   1      clk         west        last beat of a snapshot
``tap_sc``       in   4      clk         west        subcarrier ID
``tap_data``     in   80     clk         west        tap set k in bits 20k+19:20k, at band k
``tap_ready``    out  1      clk         west        register output
``res_valid``    out  1      clk         east
``res_last``     out  1      clk         east        fourth beat of a summary
``res_data``     out  64     clk         east
``res_ready``    in   1      clk         east        drives the output register directly
``reg_clk``      in   1      port        north
``reg_rst_n``    in   1      async       north       port reset
``reg_req``      in   1      reg_clk     north
``reg_we``       in   1      reg_clk     north       1 for a write
``reg_addr``     in   10     reg_clk     north       32-bit word address
``reg_wdata``    in   32     reg_clk     north
``reg_ack``      out  1      reg_clk     north       register output
``reg_rdata``    out  32     reg_clk     north       register output
``scan_en``      in   1      both        south       0 in functional mode
``scan_in``      in   16     both        south       chain 15 on reg_clk, the rest on clk
``scan_out``     out  16     both        south       chain 15 on reg_clk, the rest on clk
===============  ===  =====  ==========  ==========  ====================================

2.2 Timing budgets
------------------

The budgets are the specification's limits, as locked in signoff/pennar_jma.limits.toml. Every
input is driven by a ``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF. The table gives the
clocks.

===========  ======  ==============  ===================  ================
Clock        Mode    Period          Setup uncertainty    Hold uncertainty
===========  ======  ==============  ===================  ================
``clk``      func    709 ps          21 ps                10 ps
``clk``      func    625 ps (1.3.x)  21 ps                10 ps
``reg_clk``  func    5 ns            150 ps               10 ps
``clk``      shift   10 ns           21 ps                10 ps
``reg_clk``  shift   10 ns           150 ps               10 ps
===========  ======  ==============  ===================  ================

The table gives the port delays, maximum and minimum, against the mean clock arrival of the
reference clock. In the shift mode the functional ports keep their budgets.

=========================================  ======  ==========  =============  ==============
Ports                                      Mode    Clock       Input delay    Output delay
=========================================  ======  ==========  =============  ==============
``tap_valid``, ``tap_last``, ``tap_sc``,   both    clk         285 / 0 ps
``tap_data``
``tap_ready``                              both    clk                        285 / 0 ps
``res_ready``                              both    clk         355 / 0 ps
``res_valid``, ``res_last``, ``res_data``  both    clk                        355 / 0 ps
``reg_req``, ``reg_we``, ``reg_addr``,     both    reg_clk     2.25 / 0 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``                 both    reg_clk                    2.25 / 0 ns
``scan_in[14:0]``, ``scan_out[14:0]``      shift   clk         3 / 0 ns       3 / 0 ns
``scan_in[15]``, ``scan_out[15]``          shift   reg_clk     3 / 0 ns       3 / 0 ns
``scan_en``                                shift   both        3 / 0 ns
=========================================  ======  ==========  =============  ==============

``rst_n`` and ``reg_rst_n`` are asynchronous and feed only their reset synchronizers, with the
path bounded to one clk period.

3 Tap stream
============

3.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` at which ``tap_valid`` and ``tap_ready`` are both
high. While ``tap_valid`` is high and ``tap_ready`` low the source holds the beat. ``tap_ready`` is
a register output and is low during a core reset, while both input slots hold snapshots that their
frames have not yet read, and around the cycles in which the FFT frames read the input SRAMs (at
``FFT_PIPES`` = 4, for about half of every 64 cycles while frames run). Its pattern is not otherwise
specified, and a source must accept any pattern. With the stream always valid and the result stream
always ready, the block takes one snapshot every 64 cycles at ``FFT_PIPES`` = 4 (doc/plan.rst,
section 2.6).

3.2 Beat layout
---------------

Beat n of a snapshot carries tap n of each of the four tap sets. The table gives the layout of
``tap_data``. Every field is 10-bit two's complement.

===========  ========================  ==========
Bits         Field                     Tap set
===========  ========================  ==========
9:0          I of xx                   0
19:10        Q of xx                   0
29:20        I of xy                   1
39:30        Q of xy                   1
49:40        I of yx                   2
59:50        Q of yx                   2
69:60        I of yy                   3
79:70        Q of yy                   3
===========  ========================  ==========

3.3 Framing
-----------

A snapshot starts with the first beat after a core reset or after the end of the previous
snapshot, and normally has 32 beats with ``tap_last`` on beat 31. The tap capture checks the
framing of every snapshot and sets the flags of its descriptor, which appear in the summary. The
table gives the cases.

======  ========================================  ===================================  =========
Case    Stream                                    Taps analyzed                        Flag
======  ========================================  ===================================  =========
Framed  ``tap_last`` on beat 31                   taps 0 to 31                         none
Short   ``tap_last`` on beat n < 31               taps 0 to n, the rest zero           short
Long    no ``tap_last`` on beats 0 to 31          taps 0 to 31, and the beats after    long
                                                  beat 31 up to and including the
                                                  next ``tap_last`` are dropped
ID      a beat from 1 to 31 with a ``tap_sc``     as framed                            id
        other than beat 0's
======  ========================================  ===================================  =========

The flags combine, so a short or long snapshot can also carry the ID flag. The snapshot's
subcarrier ID is that of beat 0. Dropped beats are not written, not counted as a snapshot and not
checked for their ID. Every snapshot that starts gets a 16-bit sequence number, 0 for the first
after a core reset, counting up and wrapping, and every such snapshot gets exactly one summary.

4 Summary stream
================

4.1 Transfer
------------

A beat is transferred at a rising edge of ``clk`` at which ``res_valid`` and ``res_ready`` are both
high, and ``res_data`` and ``res_last`` hold while ``res_valid`` is high and ``res_ready`` low.
Once ``res_valid`` is high it stays high until its beat is transferred, except in a core reset. A
summary is four beats, beats 0 to 3, with ``res_last`` on beat 3 only. ``res_valid`` may be low
between beats, also inside a summary. Summaries leave in sequence number order, one for every
snapshot, and none is lost or repeated under any pattern of ``res_ready``. The block holds up to
eight summaries, after which commits stop and ``tap_ready`` falls.

4.2 Layout
----------

The table gives the fields of the four beats. Units of phase are 2 pi/65,536, and ld is
log2 \|D\| in Q.10 (doc/plan.rst, section 4).

======  =======  ================  ===========================================================
Beat    Bits     Field             Format
======  =======  ================  ===========================================================
0       3:0      subcarrier ID     ID of beat 0 of the snapshot
0       19:4     sequence number   16 bits unsigned
0       20       long              framing flag
0       21       short             framing flag
0       22       id                framing flag
0       23       captured          the snapshot was written to a result buffer
0       24       PDL alarm         doc/plan.rst, section 4.9
0       25       DGD alarm
0       26       dispersion alarm
0       27       narrowing alarm
0       31:28    0
0       47:32    pdl_max           unsigned, 1/256 dB
0       63:48    pdl_mean          unsigned, 1/256 dB
1       15:0     dgd_max           unsigned, phase units per bin
1       31:16    dgd_mean          unsigned, phase units per bin
1       63:32    0
2       31:0     c1                signed, Q.8 phase units per bin
2       63:32    c2                signed, Q.16 phase units per bin\ :sup:`2` (dispersion)
3       31:0     n2                signed, Q.16 ld units per bin\ :sup:`2` (narrowing)
3       47:32    ld_mean           unsigned, Q.10 log2 \|D\|
3       63:48    0
======  =======  ================  ===========================================================

5 Per-bin capture
=================

5.1 Capture procedure
---------------------

The host selects a subcarrier and arms a capture by writing CAP_CTRL. The next snapshot of that
subcarrier to be committed writes its per-bin results into one of two result buffers, and the arm
clears at that commit. CAP_STATUS shows busy while the capture is under way, and done, the buffer
and the sequence number once the last word is written in both result SRAMs. The host then reads
the 128 words of the buffer through the result window. A new arm writes the other buffer, so the
buffer that done reports keeps its contents until a second capture after it is committed. The
first capture after a core reset writes buffer 1.

5.2 Word layout
---------------

Every bin f = -32 to 31 of a captured pass writes one 64-bit word into each of the two result
SRAMs at word address {buffer, f mod 64}. Each SRAM is written from its own stream: word 0 from
the fit unit's per-bin stream and word 1 from the Jones unit's late bundle. The two words of one
bin are therefore written in different cycles, word 1 of a bin 31 clk cycles after its word 0,
and each SRAM takes its 64 words in one burst. The table gives the layout, in which every bit not
listed as a field is written 0.

=====  =======  ======================================================================
SRAM   Bits     Field
=====  =======  ======================================================================
0      15:0     phi(f) = arg D(f), phase units
0      31:16    ld(f) = log2 \|D(f)\|, unsigned Q.10
0      55:32    u(f), signed, unwrapped phase less the nominal step, 0 for f = -32
0      63:56    0
1      15:0     pdl(f), unsigned, 1/256 dB (0xFFFF when q is 0, doc/plan.rst section 4.6)
1      31:16    dgd(f) of the pair (f - 1, f), unsigned phase units, 0 for f = -32, -31
1      63:32    0
=====  =======  ======================================================================

The window at word addresses 0x200 to 0x3FF maps these words as
``0x200 + 256 buffer + 4 (f mod 64) + 2 sram + half``, where half 0 is bits 31:0 and half 1
bits 63:32.

6 Register port
===============

6.1 Handshake
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_addr``, ``reg_we`` and ``reg_wdata`` stable, the block raises ``reg_ack`` once the access is
done (with ``reg_rdata`` valid on a read), the host drops ``reg_req``, and the block drops
``reg_ack``. The host may raise ``reg_req`` again only after it has seen ``reg_ack`` low. Address,
direction and write data must stay stable from the rise of ``reg_req`` until ``reg_ack`` rises.
``reg_rdata`` holds the data of the last completed read until the next one completes, also across
writes, and it is 0 after a port reset.

With the core out of reset, ``reg_ack`` rises at most 6 reg_clk cycles after ``reg_req`` rises for
a register and at most 16 cycles for the result window, whose read can wait behind a capture burst.
It falls at most 2 cycles after ``reg_req`` falls. An access that waits in a core reset gets
``reg_ack`` at most 6 reg_clk cycles after ``rst_n`` rises.

The design gives 5, 15 and 2 cycles at the worst. Edge 1 is the first rising edge of ``reg_clk``
that samples ``reg_req`` high, and edge 2 raises the internal request. The core acknowledges a
register access within 6 clk periods of edge 2 (4.25 ns): the crossing, two synchronizer stages,
the copy of the command, the acknowledge register and the crossing back, each at most one clk
period. The acknowledge is therefore sampled at edge 3, leaves the port's synchronizer at edge 4
and raises ``reg_ack`` at edge 5. A read of the result window takes 2 clk cycles more and waits at
most 64 cycles behind a burst to the SRAM that it reads, 72 clk periods (51.1 ns) in all, so
``reg_ack`` rises by edge 15. ``reg_ack`` falls at the second edge after ``reg_req`` falls.

6.2 Crossing
------------

The host handshake ends in the port domain (``jma_reg_port``). A second four-phase handshake runs
between ``jma_reg_port`` and ``jma_regs`` in the core domain, on an internal request and
acknowledge, each through a two-flop synchronizer. The port side raises its request only while it
sees the acknowledge low, drops it as soon as it sees the acknowledge high, and only then raises
``reg_ack``. In the clk cycle after its synchronizer shows the request, the core copies direction,
address and write data into its own registers. It performs the access from that copy in the next
cycle, raises its acknowledge, and drops it when it sees the request low. Direction, address and
write data are held in the port domain and the read data in a core hold register for the whole
handshake, so they cross as qualified data, and every crossing path runs from flop to flop. The
hold register is kept through a core reset.

6.3 Register map
----------------

Every register is 32 bits at a word address. The table gives the map. Reserved bits read 0 and
ignore writes, and no read has a side effect.

==============  ===============  ======  ============  ==================================================
Address         Name             Access  Reset         Fields
==============  ===============  ======  ============  ==================================================
0x000           ID               RO      0x4A4D_0204   31:16 0x4A4D, 15:8 version 0x02, 2:0 ``FFT_PIPES``
                                                       (reset value at ``FFT_PIPES`` = 4)
0x001           THR_PDL          RW      0x0000_0600   15:0 PDL threshold, 1/256 dB (6 dB)
0x002           THR_DGD          RW      0x0000_0400   15:0 DGD threshold, phase units per bin
0x003           THR_DISP         RW      0x0010_0000   31:0 threshold of \|c2\|, Q.16
0x004           THR_NARROW       RW      0x0010_0000   31:0 threshold of -n2, Q.16
0x005           STEP             RW      0x0000_8000   15:0 nominal unwrap step s, phase units
0x006           CAP_CTRL         RW      0x0000_0000   3:0 subcarrier select, 8 arm
0x007           CAP_STATUS       RO      0x0000_0000   0 done, 1 buffer, 2 busy, 31:16 sequence number
0x008           ALARM            W1C     0x0000_0000   0 PDL, 1 DGD, 2 dispersion, 3 narrowing, 4 long,
                                                       5 short, 6 id
0x009           COUNT_ANALYZED   RO      0x0000_0000   31:0 summaries written into the FIFO
0x00A           COUNT_FLAGGED    RO      0x0000_0000   31:0 summaries with any of the four alarms
0x00B to 0x1FF  unmapped         \-      0             reads 0, writes ignored
0x200 to 0x3FF  RESULT           RO      \-            result window, section 5.2
==============  ===============  ======  ============  ==================================================

6.4 Register fields
-------------------

The thresholds, the step and the select are sampled when a snapshot is committed, so a write
applies from the next commit and every summary is judged against the values of its own commit.

CAP_CTRL.arm is set by writing 1 and cleared by writing 0. It reads 1 while an arm is pending. The
commit that takes it clears it, which is the commit of the next snapshot whose ID equals the select
once no capture is in flight. Writing arm = 1 also clears CAP_STATUS.done.

CAP_STATUS.busy is set by the commit of a capture and cleared when the last result word of both
SRAMs is written, which is the last word 1. At that point buffer and the sequence number take the values of that capture, and done is set
unless an arm is pending. done therefore always refers to the latest arm.

ALARM holds sticky copies of the summary's four alarm bits and three framing flags. A bit is set
when a summary with that bit enters the FIFO and cleared by writing 1 to it. COUNT_ANALYZED counts
the summaries entering the FIFO, and COUNT_FLAGGED those among them with any of the four alarm bits
set (PDL, DGD, dispersion or narrowing). The framing flags and the captured bit do not count,
because they describe the equalizer's tap stream rather than the fiber, and firmware takes
COUNT_FLAGGED over COUNT_ANALYZED as the fiber's alarm rate. Both wrap at 2\ :sup:`32`. ALARM and the counters are updated
when a summary enters the FIFO, which is up to eight summaries ahead of the result stream.

6.5 Release 1.0
---------------

Release 1.0 differs from this text in two fields, listed in the table. Firmware tells 1.0 from the
later releases by the version field of ID, and cannot tell 1.1 from 1.2.

==============  ================================  ================================================
Register        Release 1.0                       Releases 1.1, 1.1.1, 1.2, 1.2.1, 1.3 and 1.3.1
==============  ================================  ================================================
ID              version 0x01, reads 0x4A4D_0104   version 0x02, reads 0x4A4D_0204
COUNT_FLAGGED   summaries with any alarm bit or   summaries with any of the four alarm bits
                framing flag (long, short, id)
==============  ================================  ================================================

Firmware cannot tell release 1.1.1 from 1.1, 1.2.1 from 1.2, or 1.3.1 from 1.3. Those releases
change only the threshold flavour of synchronizer flops in the layout, which alters no register, no
reset value and no timing in ``clk`` or ``reg_clk`` cycles, and no register holds a layout revision.

7 Resets at the ports
=====================

The table gives what each reset does at the ports. The behaviour of the core and the minimum lengths
are specified in doc/plan.rst, section 5: ``rst_n`` at least 32 clk cycles (36 in releases 1.3 and
1.3.1, whose ``clk`` is shorter against the same port handshake, section 10.7 there) and
``reg_rst_n`` at least 4 reg_clk cycles, asserted and released in either order.

=============  ===============================  ===============================  ==========================
Reset          Tap stream                       Summary stream                   Register port
=============  ===============================  ===============================  ==========================
``rst_n``      ``tap_ready`` low, nothing       ``res_valid`` low, the summary   requests wait, ``reg_ack``
               taken, the snapshot in progress  in progress is cut, summaries    is kept
               is lost                          not yet sent are lost
``reg_rst_n``  unaffected                       unaffected                       ``reg_req`` ignored,
                                                                                 ``reg_ack`` and
                                                                                 ``reg_rdata`` 0
=============  ===============================  ===============================  ==========================

Each reset takes hold at the third edge of its clock after its pin falls, or the fourth when the
first sample of the pin is metastable. Until then the ports run on, and a transfer or acknowledge
at those edges belongs to the time before the reset. At power-up the ports are undefined until
that edge.

After ``rst_n`` rises, ``tap_ready`` can rise at the third clk edge, so the first beat is taken at
the fourth at the earliest, and it is beat 0 of snapshot 0. A register request that is high when
either reset ends is served once the core is out of reset, with one acknowledge. After a core reset
the result SRAMs hold no valid data until a capture completes.

8 Requests that meet
====================

The table gives the outcome wherever two requests meet on one address or resource, or a request
meets a reset. Where it says the order is free, either outcome is correct.

+--------------------------------------+----------------------------------------------------------------+
| Case                                 | Outcome                                                        |
+======================================+================================================================+
| Result read and capture write on one | The read waits for the first cycle in which the capture does   |
| result SRAM                          | not write that SRAM, at most 65 clk cycles, and is then        |
|                                      | served. Captures are never back to back, so one burst is the   |
|                                      | longest wait. A burst to the other SRAM does not hold the      |
|                                      | read.                                                          |
+--------------------------------------+----------------------------------------------------------------+
| Result read of the buffer that a     | Returns the word that the SRAM holds in the cycle of the read, |
| capture is writing                   | from the earlier capture or the new one. The two words of a    |
|                                      | bin are written 31 cycles apart, so they can come from         |
|                                      | different captures. Only after done is the buffer the new      |
|                                      | capture's.                                                     |
+--------------------------------------+----------------------------------------------------------------+
| Result read of a buffer not written  | Acknowledged, with unspecified data.                           |
| since the core reset                 |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Register write and a commit in the   | The commit samples the values before the write. The write      |
| same cycle                           | applies from the next commit.                                  |
+--------------------------------------+----------------------------------------------------------------+
| Threshold, step or select written    | Committed passes keep the values sampled at their commit, and  |
| while passes are in flight           | each summary is judged against its own sample.                 |
+--------------------------------------+----------------------------------------------------------------+
| Arm written 1 while a capture is     | The arm is pending (CAP_CTRL.arm reads 1) and done reads 0.    |
| busy                                 | The scheduler sees the arm once the capture in flight is done, |
|                                      | and the next snapshot of the selected subcarrier committed     |
|                                      | after that is captured into the other buffer.                  |
+--------------------------------------+----------------------------------------------------------------+
| Arm written 1 in the cycle of a      | The commit takes the previous arm and its capture proceeds.    |
| commit that takes the previous arm   | The write leaves a new arm pending for a later snapshot and    |
|                                      | clears done.                                                   |
+--------------------------------------+----------------------------------------------------------------+
| Arm written 0                        | Disarms, and no capture is taken for that arm. In the cycle of |
|                                      | a commit that takes the arm, the capture proceeds and the arm  |
|                                      | ends 0.                                                        |
+--------------------------------------+----------------------------------------------------------------+
| Arm written 1 while already armed    | Stays armed. done is cleared.                                  |
| and not busy                         |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Arm written 1 in the cycle in which  | done stays 0, because it belongs to the new arm. buffer and    |
| a capture completes                  | the sequence number take the completed capture's values.       |
+--------------------------------------+----------------------------------------------------------------+
| Select written while armed           | The commit compares the snapshot's ID with the select as it    |
|                                      | stands in the commit cycle, before a write in that cycle.      |
+--------------------------------------+----------------------------------------------------------------+
| Flagged snapshot (long, short or ID) | Captured like any other. The snapshot's ID is that of its beat |
| of the selected subcarrier           | 0.                                                             |
+--------------------------------------+----------------------------------------------------------------+
| ALARM write-one-to-clear and a new   | The bit stays 1. Bits written 0 are unchanged.                 |
| set of the same bit in one cycle     |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Read of ALARM, CAP_STATUS or a       | Returns the value before the update. The next read shows it.   |
| counter in the cycle of an update    |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Counter at 2^32 - 1 and one more     | Wraps to 0.                                                    |
| summary                              |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Write to ID, CAP_STATUS, a counter   | Ignored and acknowledged.                                      |
| or the result window                 |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| Access to an unmapped address (0x00B | A read returns 0, a write is ignored, and both are             |
| to 0x1FF)                            | acknowledged.                                                  |
+--------------------------------------+----------------------------------------------------------------+
| Write to reserved bits               | Ignored. Reserved bits read 0.                                 |
+--------------------------------------+----------------------------------------------------------------+
| Register access while the core is in | Waits, and is served once the core is out of reset, on the     |
| reset                                | reset registers.                                               |
+--------------------------------------+----------------------------------------------------------------+
| Core reset during an access, before  | The access is performed again after the reset, on the reset    |
| the port has seen the acknowledge    | registers, and acknowledged once. A read returns the value     |
|                                      | after reset, or unspecified data in the result window.         |
+--------------------------------------+----------------------------------------------------------------+
| Core reset during an access, after   | The access completes normally. A read returns the data read    |
| the port has seen the acknowledge    | before the reset, and a write is not repeated.                 |
+--------------------------------------+----------------------------------------------------------------+
| Register access while the port is in | reg_req is ignored and reg_ack is low.                         |
| reset                                |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| reg_req high when the port reset     | Taken as a new access and acknowledged once, after the core    |
| ends                                 | has dropped any earlier acknowledge.                           |
+--------------------------------------+----------------------------------------------------------------+
| Port reset during an access          | No acknowledge once the reset has taken hold. An acknowledge   |
|                                      | before that completes the access. Otherwise the access may or  |
|                                      | may not have been performed in the core (the order is free),   |
|                                      | so the host repeats it if it must.                             |
+--------------------------------------+----------------------------------------------------------------+
| Port reset while a result read waits | The read is abandoned without effect. The first access after   |
| behind a capture burst               | the reset is served normally and is not answered by the old    |
|                                      | read.                                                          |
+--------------------------------------+----------------------------------------------------------------+
| reg_req kept high after reg_ack      | reg_ack stays high, and no new access starts until reg_req has |
|                                      | been seen low.                                                 |
+--------------------------------------+----------------------------------------------------------------+
| Address, direction or write data     | Not allowed. The port samples them once, when it starts the    |
| changed while reg_req is high        | access, so a later change has no effect on that access.        |
+--------------------------------------+----------------------------------------------------------------+
| Tap beat while tap_ready is low      | Not taken. The source holds it.                                |
+--------------------------------------+----------------------------------------------------------------+
| Tap beats while the core is in reset | None is taken (tap_ready is low). A snapshot cut by the reset  |
|                                      | is lost, and the first beat taken after it is beat 0 of        |
|                                      | snapshot 0.                                                    |
+--------------------------------------+----------------------------------------------------------------+
| Core reset while a summary is        | res_valid falls, possibly before res_last. The monitor         |
| leaving                              | discards a summary without res_last. Summaries not yet sent    |
|                                      | are lost.                                                      |
+--------------------------------------+----------------------------------------------------------------+
| res_ready low for a long time        | Up to eight summaries wait in the FIFO, then commits stop and  |
|                                      | tap_ready falls. No summary is lost or repeated. ALARM and the |
|                                      | counters run ahead of the stream by the summaries waiting.     |
+--------------------------------------+----------------------------------------------------------------+
| res_ready high while res_valid is    | No effect.                                                     |
| low                                  |                                                                |
+--------------------------------------+----------------------------------------------------------------+
| tap_last on a dropped beat of a long | Ends the drop. The next beat is beat 0 of a new snapshot.      |
| snapshot                             |                                                                |
+--------------------------------------+----------------------------------------------------------------+
