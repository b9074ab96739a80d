========================
pennar-jma specification
========================

1 Design
========

pennar-jma is the equalizer-tap Jones matrix analyzer of the 1.6T coherent DSP. It receives
snapshots of the 2x2 butterfly equalizer taps of the sixteen digital subcarriers, transforms
each of the four tap sets into 64 frequency bins, and reports polarization-dependent loss (PDL),
differential group delay (DGD), residual dispersion and filter narrowing for every snapshot. It
is one flat ASAP7 hard macro of 107,905 synthesized standard cells (85,000 planned) and 14 SRAM
macros, to be closed at 709 ps (1.41 GHz) at SS, 0.63 V, 100 C. The top-level module is
``pennar_jma``.

The sizing parameter ``FFT_PIPES`` is the number of FFT pipelines, from 1 to 4 and 4 at plan. A
snapshot is analyzed every 256/``FFT_PIPES`` cycles at 1, 2 and 4 pipelines and every 96 cycles
at 3 (section 2.6). What is seen at the ports and registers is specified in doc/interface.rst.
The reference model in model/ fixes every result bit for bit, and the RTL must match it exactly.
Where this text and the model differ, the model is right.

The units form one pipeline from west to east. The table lists them.

=================  ===========================  ===================================================
Unit               Module                       Function
=================  ===========================  ===================================================
Tap capture        ``jma_tap_capture``          Pin registers, skid buffer, framing, input SRAM
                                                writes
FFT scheduler      ``jma_fft_sched``            Frame starts, input and bin SRAMs, commit, bank
                                                interlock, pass timing, descriptors, FIFO credits
FFT pipeline       ``jma_fft_pipe``             64-point radix-2\ :sup:`2` single-path delay
                   (``FFT_PIPES`` of them)      feedback FFT, one point per cycle
Jones unit         ``jma_jones``                Bin mantissas, per bin D, PDL and log2 \|D\|, per
                                                adjacent pair DGD, one bin per cycle
Fit unit           ``jma_fit``                  Determinant phase, unwrap, running sums, solve
Summary            ``jma_summary``              Alarms, four-beat summary, 32-beat output FIFO
Result capture     ``jma_result_capture``       Per-bin words of an armed capture into the result
                                                SRAMs, each from its own stream, port reads
Register port      ``jma_reg_port`` (reg_clk),  Host handshake, crossing, register file
                   ``jma_regs`` (clk)
=================  ===========================  ===================================================

2 Data flow and schedule
========================

2.1 Snapshots and frames
------------------------

A snapshot is 32 beats, beat n carrying tap n of the four tap sets xx, xy, yx and yy. The tap
capture writes beat n of a snapshot to address {slot, n} of all four input SRAMs at once, one
SRAM per tap set, with bits 9:0 I, 19:10 Q and bit 20 the last marker. The two slots (address
bit 5) alternate snapshot by snapshot. An input SRAM has one port, so tap writes are made only in
cycles in which no frame reads any input SRAM. At ``FFT_PIPES`` = 4 these are cycles 32 to 63 of
every running frame. The tap capture therefore has a two-entry skid buffer behind its pin
registers, and ``tap_ready`` is a register output.

A frame is 64 cycles. In cycles 0 to 31 the scheduler reads taps 0 to 31 of the frame's tap set
from its slot, and in cycles 32 to 63 it feeds zeros. The beat that carries the last marker is fed,
and every later tap of the frame is fed as zero, so a short snapshot never sees the stale taps of
an earlier one. Frames are numbered in stream order, frame j = 4N + e being tap set e of snapshot
N, and frame j runs on pipeline j mod ``FFT_PIPES``.

An FFT pipeline emits its bins in bit-reversed order and writes bin k at address k of the bank of
element e that belongs to the snapshot's parity, so every bank holds natural order. A pass of the
Jones unit reads the four banks of one snapshot in the same cycle, one bin per cycle, in frequency
order f = -32 to 31 at address f mod 64. Bin -32 (Nyquist) is computed and captured but left out
of the summary, the fits and the DGD, so the fits run over the symmetric grid f = -31 to 31 and
DGD over the 62 adjacent pairs inside it.

2.2 Pipelines and selects
-------------------------

At ``FFT_PIPES`` = 4 pipeline e always runs tap set e, and the four pipelines run one snapshot in
lockstep. Below 4 a pipeline runs several tap sets in turn (all four at 1, sets 0 and 2 or 1 and 3
at 2, and every set in rotation at 3), so each pipeline has a select over the four input SRAMs and
each element's banks have a select over the pipelines. These selects exist wherever ``FFT_PIPES``
is below 4 and are absent at 4.

2.3 Commit and descriptor
-------------------------

The scheduler commits snapshot N in the cycle in which the frame of its tap set 0 starts. The
commit needs all of the following in that cycle:

- the last beat of N is written in its slot (the cycle after that write is the earliest),
- the pipeline of the frame is free (at 4, all four pipelines, which start together),
- the bank interlock holds (section 2.4),
- four beats of the summary FIFO can be reserved (section 2.5).

It commits in the first cycle in which all four hold.

At the commit the snapshot's descriptor samples the thresholds (PDL, DGD, dispersion, narrowing),
the unwrap step and the capture decision. The snapshot is captured if the scheduler sees the arm
and the snapshot's subcarrier ID equals the select. The same commit clears the arm, and the
capture goes to the result buffer that the last capture did not use. The first capture after a
core reset uses buffer 1, because the capture status resets to buffer 0. The register file shows
the scheduler no arm while a capture is in flight, so at most one capture is committed and not yet
done. The descriptor also carries the subcarrier ID, the sequence number and the long, short and ID
flags from the tap capture. It moves with the snapshot from slot to banks, pass, fit and summary,
and every unit reads its own fields from it. A register write in the commit cycle is ordered after
the commit and takes effect at the next one.

The later frames of a snapshot start as their pipelines become free. The pass of the snapshot is
timed from its last frame start.

2.4 Pass timing and bank interlock
----------------------------------

W is the latency from a frame's first input SRAM read to its first bin write. It is one cycle of
SRAM access, one cycle of the read register, and the FFT latency::

    W = FFT_LATENCY + 2 = 76 + 2 = 78 cycles

with ``FFT_LATENCY`` from rtl/jma_pkg.sv (the scheduler's ``BIN_WRITE_DELAY``). A frame starting
in cycle s writes bins in cycles s + 78 to s + 141. The pass of snapshot N starts exactly
W + 64 = 142 cycles after N's last frame start, in the cycle after the last bin write, and reads
for 64 cycles. Bank read data is registered at once, so the first bin reaches the Jones unit two
cycles after the pass starts. A committed pass never slips, because nothing after the banks
stalls and the FIFO space was reserved at the commit.

The Jones unit gives each bin twice. An early bundle (D and ld) feeds the fit unit, and a late
bundle (PDL and DGD) feeds the summary and the result capture. The table gives the latencies of
the pass, as rtl/jma_pkg.sv and the units' own assertions fix them.

=======================  ======  ========================================================
Name                     Cycles  From and to
=======================  ======  ========================================================
``JONES_EARLY_LATENCY``  9       bin into the Jones unit, D and ld out to the fit unit
``JONES_LATENCY``        55      bin into the Jones unit, PDL and DGD out
``FIT_LATENCY``          15      D into the fit unit, phase, ld and unwrap out
Fit result               49      last bin out of the fit unit, ``fit_valid``
=======================  ======  ========================================================

For a pass that starts in cycle P, bin f enters the Jones unit in cycle P + 34 + f, leaves the fit
unit in cycle P + 58 + f and the late bundle in cycle P + 89 + f. The fit result comes in cycle
P + 138, 18 cycles after the last late bin, and the summary starts in that cycle.

A bin SRAM has one port, so a bank is read only after its last write and written only after its
last read. Snapshot N + 2 writes the banks that pass N reads, so its frames may start only 128
cycles or more after N's last frame start L. Pass N reads in cycles L + 142 to L + 205, and the
first write of N + 2 then comes no earlier than L + 128 + 78 = L + 206. At ``FFT_PIPES`` = 4 this
is exactly tight: frame N + 2 starts 128 cycles after frame N, and its first write lands one cycle
after pass N's last read. The scheduler keeps a 128-cycle hold counter per bank parity and asserts
that no bank is written while its pass still has bins to read.

2.5 Summary reservation and FIFO depth
--------------------------------------

Each commit reserves four beats of the summary FIFO, and one beat of credit returns as each beat
leaves the FIFO. The FIFO must hold every summary of the snapshots in flight, from commit to the
last beat out, or the reservation holds frames back. The table gives that span at
``FFT_PIPES`` = 4, with J and F the Jones and fit latencies.

==========================================================  =============
Step                                                        Cycles
==========================================================  =============
Commit and last frame start to pass start (W + 64)          142
Bank read and its read register                             2
Bins f = -32 to 31                                          64
Jones unit and fit unit                                     J + F
Solve after the last bin, at most                           64
Two summary stages, four beats out, credit register         8
Commit to the last credit returned                          280 + J + F
==========================================================  =============

At 64 cycles per snapshot, snapshot N's credit must be back by the commit of N + 8 when the FIFO
holds 32 beats (eight summaries), so 280 + J + F must not exceed 8 x 64 = 512, and J + F must stay
at or below 232 cycles. A 16-beat FIFO allows only 4 x 64 = 256 cycles, less than the 280 cycles
that the schedule takes before any Jones or fit latency.

The scheduler takes J = ``JONES_LATENCY`` = 55 and F = ``FIT_LATENCY`` = 15, which bounds both
paths into the summary. The late bundle ends J cycles after the last bin enters the Jones unit,
and the fit result ``JONES_EARLY_LATENCY`` + F + 49 = 73 cycles after it, within J + F + 64 = 134.
The bound is 350 cycles, 162 inside the limit, and the scheduler asserts it. The span that the
pass actually takes is 142 + 2 + 64 + 73 + 8 = 289 cycles.

Under back-pressure on the result stream the credits run out, commits stop, the input slots fill,
and ``tap_ready`` falls. Back-pressure therefore moves in whole snapshots, and no summary is lost.

2.6 Throughput
--------------

The frame schedule has no bubble, so at 1, 2 and 4 pipelines the rate is set by the frames. At 3
the two banks per element set it: the first frame of snapshot N + 2 must wait 128 cycles after the
last frame start of snapshot N. With frame j on pipeline j mod 3, two snapshots then take 192
cycles (last frame starts at 64, 128, 256, 320, 448, 512 and so on). The table gives the sustained
rate with the stream always valid and ``res_ready`` always high.

===========  ===================  ==========================================
FFT_PIPES    Cycles per snapshot  Limit
===========  ===================  ==========================================
1            256                  four frames on one pipeline
2            128                  two frames per pipeline
3            96                   bank interlock, two snapshots per 192 cycles
4            64                   one frame time, four pipelines in lockstep
===========  ===================  ==========================================

At 4 the input side is exactly matched: the 32 tap writes of snapshot N + 1 fill cycles 32 to 63 of
snapshot N's frames, and N + 1 commits in the next cycle. The sustained workload of the testbench
prints ``FIGURE snapshot_cycles N``, which sign-off holds to at most 64.

3 Memories
==========

All 14 SRAMs are the kit's single-port fakeram7 macros, each behind a wrapper module. The table
lists them with their size and the power taken for IR analysis.

===========  ===============  =====  ==============  ===========================  ======
Group        Macro            Count  Size (um)       Address and word             Power
===========  ===============  =====  ==============  ===========================  ======
Input        fakeram7_64x21   4      5.51 x 11.20    {slot, n}; 9:0 I, 19:10 Q,   2 mW
                                                     20 last marker
Bins         fakeram7_64x28   8      14.63 x 6.00    k = f mod 64; 13:0 I,        2 mW
                                                     27:14 Q
Results      fakeram7_128x64  2      16.72 x 21.60   {buffer, f mod 64}; capture  3 mW
                                                     words of doc/interface.rst
===========  ===============  =====  ==============  ===========================  ======

The input SRAMs are written by the tap capture and read by the scheduler, the bin SRAMs written
by the FFT pipelines and read by the pass, and the result SRAMs written by the result capture and
read through the register port. Result SRAM 0 is written from the fit unit's stream and result
SRAM 1 from the Jones unit's late bundle, 31 cycles later for the same bin. A port read of the
results waits only for a cycle without a capture write to the SRAM that it reads (at most one
burst of 64 bins). The SRAM views exist at the typical corner only, so their
access time of 218 ps is taken with a 10% late derate (240 ps), and figures that rest on them are
estimates.

4 Arithmetic
============

4.1 Reference model and conventions
-----------------------------------

The model is plain Python. model/jma_fft.py holds the FFT, model/jma_arith.py the CORDIC,
logarithm, square root and rounding primitives, and model/jma_model.py the Jones unit, the fit,
the summary fields, the alarms and the capture words (``analyze`` takes four sets of 32 taps).
model/jma_channel.py makes realistic equalizer taps from channel parameters, and
model/compare_float.py compares the model with floating point (section 4.10). The model raises
``OverflowError`` when a value leaves the width stated for it, so every width below is checked on
every case that it runs.

The following conventions hold throughout.

- ``>>`` is an arithmetic right shift, which rounds toward minus infinity.
- Rounding half up at 2\ :sup:`-n` is ``(v + 2^(n-1)) >> n``.
- A constant multiply is ``(v * C + 2^(s-1)) >> s`` with constant C and shift s.
- To normalize a group of signed values to b bits is to shift all of them right by
  ``r = max(0, bitlen(max |v|) - (b - 1))``, where ``bitlen`` is the number of bits of a
  non-negative integer (0 for 0).
- ``wrapN`` is the two's complement wrap to N signed bits, and ``satN`` the clamp to N signed bits.
- Phase is in units of 2 pi/65,536, 16 bits, wrapping. CORDIC angles are in units of
  2 pi/2\ :sup:`20`.

4.2 FFT
-------

Each pipeline is a 64-point radix-2\ :sup:`2` single-path delay feedback FFT of three stage pairs.
Each pair has a BF2I butterfly over the block halves and a BF2II butterfly over the quarters, with
the trivial factor -j applied to the lower input in the last quarter. A twiddle multiplier follows
the first and the second pair. The input is the 32 taps of one set followed by 32 zeros. Stages 5
and 6 halve their sum and difference with rounding half up, ``(a + b + 1) >> 1`` and
``(a - b + 1) >> 1`` on each component, and the other stages do not scale.

The twiddle after pair p at array position i has the exponent::

    span = 64 >> 2p,  q = (i mod span) div (span/4),  o = i mod (span/4),
    m = (o * QUARTER_BIN[q]) << 2p,  QUARTER_BIN = (0, 2, 1, 3)

and multiplies by W64\ :sup:`m`: the exact complex product with the 12-bit twiddle is rounded half up
at 2\ :sup:`-11`, ``(re + 1024) >> 11`` and likewise for im. Twiddles are 12-bit signed,
``re = round_half_up(2048 cos(2 pi m/64))`` and ``im = round_half_up(-2048 sin(2 pi m/64))``,
each limited to -2048 to 2047. W64\ :sup:`0` would need +2048, so it bypasses the multiplier and
passes the value unchanged. The limit to 2047 acts on no other exponent in use (1 to 16, 18, 20,
21, 22, 24, 26, 27, 28, 30, 33, 36, 39, 42 and 45). The twiddle values are listed in section 4.11.

The FFT must not overflow for any 10-bit input, and the stage widths are chosen from the bound
below. A tap has at most 512 in each component, so a modulus of at most 512 sqrt(2) = 724.1. The
taps fill only 32 of the 64 points, so stage 1 combines every tap with a zero and passes it
unchanged, and after stage s (s >= 1) every value is a sum of 2\ :sup:`s-1` taps times twiddles. The
largest twiddle modulus in use is 1.00022, each twiddle rounding adds at most 0.71 (half an LSB
on each component), and each scaled stage halves and then adds at most 0.71. A component is never
larger than the modulus. The table gives the bound after each step against its width.

===========  ===================  =====  ==========  ==================================
Step         Operation            Width  Range       Bound on a component
===========  ===================  =====  ==========  ==================================
Input        taps                 10     +-512       512
Stage 1      BF2I, span 64        11     +-1,024     512 (tap plus zero)
Stage 2      BF2II                12     +-2,048     1,024 (two taps)
Twiddle 1    after pair 1         12     +-2,048     1,449.2
Stage 3      BF2I, span 16        13     +-4,096     2,898.3
Stage 4      BF2II                14     +-8,192     5,796.7
Twiddle 2    after pair 2         14     +-8,192     5,798.6
Stage 5      BF2I, span 4, half   14     +-8,192     5,799.3
Stage 6      BF2II, half          14     +-8,192     5,800.0
===========  ===================  =====  ==========  ==================================

Without the two halvings stages 5 and 6 would reach 11,597 and 23,194 and need 15 and 16 bits.
With them the 14-bit bins keep 2,391 of headroom. Aligning every tap with the twiddles of one bin
gives 5,209 at the output (bin 1, Q), so the bound is within 11% of a real input. The bins are a
quarter of the DFT, X(k) = (1/4) sum x(n) exp(-j 2 pi n k/64), plus rounding.

Output position p holds bin bitrev6(p). ``jma_fft_pipe`` gives the natural bin index with each
output and its first output comes ``FFT_LATENCY`` = 76 cycles after the first input.

4.3 Multipliers
---------------

Every multiplier is written as a radix-4 Booth recoder, a carry-save reduction tree and a final
carry-propagate adder, after "Fixed Point and Floating Point High Speed Hardware Multipliers - A
comparison of Bit Serial and Wallace Tree Multipliers Using Booth Recoding", section II (Booth
Recoding, Radix 4 Booth Recoding and Wallace tree multipliers), and the 2-bit Booth's method and
carry save adders of "Multipliers: Sequential Multiplier" (section Sequential Multiplier, Table
42.1). Digit j of the multiplier b is ``-2 b[2j+1] + b[2j] + b[2j-1]`` with ``b[-1] = 0``, so the
partial products are 0, +-a and +-2a. A negative digit takes the inverted multiple and a +1 at bit
2j, and the sign extension of all rows is folded into one constant. 3:2 counters reduce the rows
to a sum and a carry vector, which are registered, and the adder of the second stage produces the
registered product. The latency is two cycles. ``jma_booth_mult`` sums up to several products in
one tree, each with its own sign, and ``jma_cmult`` builds a complex product from two of them. The
sum and carry registers are sliced (section 7.3).

4.4 CORDIC
----------

The CORDIC runs 16 iterations. The angle table is ``A_i = floor(2^20 atan(2^-i)/(2 pi) + 0.5)``
(section 4.11), and the gain of 16 iterations is K = prod sqrt(1 + 2\ :sup:`-2i`) = 1.6467602578654548.
The shifts ``x >> i`` and ``y >> i`` floor, and x and y are updated together from their old
values. The intermediate x and y have two bits more than the input.

Vectoring takes (x, y) of B signed bits. (0, 0) gives angle 0 and magnitude 0. Otherwise the
pre-rotation negates both when x < 0 and starts the angle at z = 2\ :sup:`19` (pi), else at 0.
In each iteration, when y < 0, ``x, y, z = x - (y >> i), y + (x >> i), z - A_i``, and otherwise
``x, y, z = x + (y >> i), y - (x >> i), z + A_i``. The angle is z mod 2\ :sup:`20` and the
magnitude is the final x, about K times the input modulus.

Rotation takes (x, 0) and a signed angle of at most 2\ :sup:`18` (pi/2). In each iteration, when
z >= 0, ``x, y, z = x - (y >> i), y + (x >> i), z - A_i``, and otherwise
``x, y, z = x + (y >> i), y - (x >> i), z + A_i``. The result (x, y) is about K times the rotated
input.

A 20-bit angle becomes a phase by ``((angle + 8) >> 4) mod 2^16``, rounded half up and wrapping.

4.5 Logarithm and square root
-----------------------------

log2 of an unsigned v is given in Q.10. It is 0 for v = 0. Otherwise ``top = bitlen(v) - 1``, the
index is the 7 bits below the leading one (``(v >> (top - 7)) & 127`` when top >= 7, else
``(v << (7 - top)) & 127``), and ``log2 = 1024 top + LOG_TABLE[index]`` with
``LOG_TABLE[i] = floor(1024 log2(1 + i/128) + 0.5)``. The square root is the floor square root.

4.6 Bin mantissas, determinant, norm, PDL and log-magnitude
-----------------------------------------------------------

For bin f the Jones matrix is J = [[a, b], [c, d]] with a to d the xx, xy, yx and yy bins. The
Jones unit first puts the eight components of a bin on one exponent. With
``x = max(0, bitlen(M) - 9)``, where M is the largest magnitude among the eight components, every
component is shifted right by x into a 10-bit signed mantissa. x is 0 to 5 for 14-bit bins, and
everything below works on the mantissas of one bin (a DGD pair on those of two bins).

Taking out a common power of two is exact for PDL, DGD and the phase of D. The shift scales J by
2\ :sup:`-x`, which scales both singular values alike, multiplies D by the positive real factor
2\ :sup:`-2x`, and multiplies the adjugate product of a pair by a positive real factor, so that
the ratio s1/s2, the phase of D and the phase difference of the two eigenvalues are unchanged.
Only ld depends on the scale, and it adds the exponent back as 2x in its integer part. The one
loss is the low x bits that the shift drops from each component, which is nothing for bins below
512 in every component. The channel taps of section 4.10 give bins of at most 191, so there the
mantissas are the bins themselves.

Every bin f = -32 to 31 then gets the following results.

- The determinant ``D = a d - b c`` of the mantissas has 22-bit signed components.
- The Frobenius norm ``F = |a|^2 + |b|^2 + |c|^2 + |d|^2`` of the mantissas is 22 bits unsigned.
  It equals s1\ :sup:`2` + s2\ :sup:`2`, the sum of the squared singular values of the mantissa
  matrix.
- F and D are normalized by the shift of F: ``e = max(0, bitlen(F) - 14)``, ``fn = F >> e``
  (14 bits), ``drn = Re D >> e`` and ``din = Im D >> e`` (15 bits signed), and
  ``q = drn^2 + din^2`` (28 bits unsigned).
- The discriminant ``fn^2 - 4 q`` is clamped at 0, since the truncation can make it negative, and
  ``s1n = fn + isqrt(fn^2 - 4 q)`` (15 bits unsigned) is 2 s1\ :sup:`2`/2\ :sup:`e`.
- When q = 0, pdl = 0xFFFF and ld = 0.
- Otherwise ``p = 2 log2(s1n) - 2048 - log2(q)`` is log2(s1\ :sup:`2`/s2\ :sup:`2`) in Q.10,
  because s1\ :sup:`2`/s2\ :sup:`2` = s1\ :sup:`4`/\|D\|\ :sup:`2` = s1n\ :sup:`2`/(4q). s2 is
  never formed, which avoids the cancellation of F - sqrt(F\ :sup:`2` - 4\|D\|\ :sup:`2`).
- ``pdl = 0`` when p <= 0, and otherwise ``min(0xFFFF, (p * 49321 + 2^15) >> 16)`` in units of
  1/256 dB. The constant is ``round(10 log10(2) * 256/1024 * 2^16) = 49321``.
- ``ld = (log2(q) + 2048 (e + 2x) + 1) >> 1`` is log2 \|D\| of the bins in Q.10, 16 bits unsigned.

The early bundle carries D of the mantissas and ld to the fit unit (section 2.4).

4.7 DGD
-------

DGD is taken for the pair (f - 1, f), f = -30 to 31, with the mantissas J(f - 1) = [[a, b], [c, d]]
and J(f) = [[a', b'], [c', d']], each bin on its own exponent. The product
M = J(f) adj J(f - 1), adj J = [[d, -b], [-c, a]], needs no division, and its eigenvalues are
(t +- s)/2. Their phase difference is the DGD phase.

- ``p1 = a' d``, ``p2 = b' c``, ``p3 = c' b``, ``p4 = d' a``.
- ``t = (p1 - p2) + (p4 - p3)`` is the trace and ``h = (p1 - p2) - (p4 - p3)``, both 23 bits.
- ``m12 = b' a - a' b`` and ``m21 = c' d - d' c`` are the off-diagonal terms, 22 bits.
- ``s^2 = h^2 + 4 m12 m21`` equals t\ :sup:`2` - 4 det M without forming det M.
- h, m12 and m21 are normalized together to 12 bits by a shift g, giving hn, m12n and m21n.
- ``gn = hn^2 + 4 m12n m21n`` (complex, 27 bits). With r the shift that normalizes gn to 14 bits,
  ``m = (r + 1) >> 1`` and ``gm = gn >> 2m``, an even shift so that the root shifts by m.
- The complex square root of gm: vectoring of the 14-bit gm gives (angle, magnitude) with a 16-bit
  magnitude, ``root = isqrt(magnitude << 12)``, then ``root = (root * 31012 + 2^15) >> 16``. The
  constant ``round(2^16 / K^1.5) = 31012`` removes the gain K\ :sup:`0.5` left under the root by
  the vectoring and the gain K of the rotation that follows. ``half = wrap20(angle) >> 1`` is at
  most 2\ :sup:`18` in magnitude, and s is the rotation of (root, 0) by half, with a 14-bit input.
  The true root is s 2\ :sup:`w` with ``w = m + g - 6``.
- Common scale: ``top_t = bitlen(max(|Re t|, |Im t|))``, ``top_s = bitlen(max(|Re s|, |Im s|))``,
  ``top = max(top_t, top_s + w)`` (the second term only when s is non-zero) and ``j = top - 14``.
  t is shifted right by j and s by j - w (a negative amount shifts left), giving tj and sj of
  15 bits signed.
- ``(t + s) conj(t - s) = X + jY`` with ``X = |tj|^2 - |sj|^2`` (31 bits) and
  ``Y = 2 (Im sj Re tj - Re sj Im tj)`` (32 bits). The RTL forms X and Y as that product of
  tj + sj and tj - sj.
- X and Y are normalized to 18 bits and vectored. The phase is the angle converted to 16 bits, and
  dgd is the magnitude of that phase taken as signed, 0 to 32,768, in units of 2 pi/65,536 per bin
  spacing. A DGD of one tap spacing gives 1,024 units.
- dgd(-32) and dgd(-31) are 0.

4.8 Phase, unwrap and fits
--------------------------

The fit unit takes the phase of the determinant, ``phi(f)``, by normalizing the 22-bit D of the
early bundle to 18 bits and vectoring it (0 for D = 0). The unit has its own CORDIC for this,
which keeps no magnitude: a normalization register and 12 stages of one to three iterations
(13 cycles), followed by two cycles of unwrap. It unwraps the phase across the bins, with the
step s of the descriptor::

    u(-32) = 0,  u(-31) = wrap16(phi(-31)),
    u(f) = wrap24(u(f-1) + wrap16(phi(f) - phi(f-1) - s))  for f = -30 to 31.

The nominal step is needed because a main tap at 16 delays each element by 16 taps, which turns it
by pi/2 per bin and turns the determinant, a product of two elements, by pi per bin. That is right
on the wrap boundary. With 0.002 rad/bin\ :sup:`2` of dispersion the raw step into f = 0 is
-32,789 units and wraps to +32,747, one turn wrong, and 31 of the steps go wrong the same way: the
fitted quadratic term becomes -955 units/bin\ :sup:`2` against the true +20.9. Subtracting s
removes only a linear term, which the symmetric fit keeps out of the quadratic coefficient. For a
main tap at an integer m the nominal step is -2048 m mod 65,536, so the reset value 32,768 suits
16, and at 15 it leaves a residual slope of 2,048 units per bin, well inside the wrap range.

The unwrap is a one-cycle recursion at one bin per cycle. It is a single adder on u, because the
wrapped difference uses only the phases of two adjacent bins and is registered a cycle ahead.
u(-31) is at most 2\ :sup:`15` in magnitude and every later bin adds at most 2\ :sup:`15`, so
\|u(f)\| <= 2\ :sup:`15` (f + 32), u never leaves 22 bits, and the wrap to 24 bits never acts.

The moment sums run over the 63 bins f = -31 to 31. The model forms them directly and checks
``S0 = sum u`` in 28 bits, ``S1 = sum f u`` in 32, ``S2 = sum f^2 u`` in 37, ``P0 = sum ld`` in 23
unsigned and ``P2 = sum f^2 ld`` in 32 unsigned. On the symmetric grid f is orthogonal to 1 and f\ :sup:`2`,
so the least-squares fit of u = c0 + c1 f + c2 f\ :sup:`2` has constant coefficients. With N = 63,
``T2 = sum f^2 = 20832``, ``T4 = sum f^4 = 12395040`` and ``DEN = N T4 - T2^2 = 346915296``:

- ``c1 = sat32((S1 * 52779936 + 2^31) >> 32)`` is S1/T2 in Q.8 units per bin
  (52,779,936 = round(2\ :sup:`40`/T2)).
- ``c2 = sat32(((63 S2 - 20832 S0) * 207709475 + 2^39) >> 40)``, with a 44-bit numerator, is
  (N S2 - T2 S0)/DEN in Q.16 units per bin\ :sup:`2` (207,709,475 = round(2\ :sup:`56`/DEN)).
- ``n2`` is the same with P2 and P0, in Q.16 units of ld per bin\ :sup:`2`. The fit of ld uses 1 and
  f\ :sup:`2` only, which gives the same coefficient on this grid.
- ``ld_mean = (P0 * 1040 + 2^15) >> 16`` is the mean log2 \|D\| in Q.10.

The fit unit forms the same results without a multiplier per bin. Three running sums in cascade,
each restarted at f = -31 and each a cycle behind the one before, give by summation by parts::

    S0 = sum u,  Q1 = sum (32 - f) u,  Q2 = sum (32 - f)(33 - f)/2 u,
    S1 = 32 S0 - Q1,  S2 = 2 Q2 + 1024 S0 - 65 Q1,
    63 S2 - 20832 S0 = 126 Q2 - 4095 Q1 + 43680 S0,

and P0, L1 and L2 of ld likewise. By the bound on u, the RTL holds S0, Q1 and Q2 in 27, 32 and
36 bits signed, and P0, L1 and L2 in 22, 27 and 32 bits unsigned. Each sum is final for one cycle after the last
bin, in which it is copied, so the next pass can start its sums at once.

The solve runs on the copies with one Booth multiplier of 36 by 8 bits. Each result is one sum of
products of the copies with merged constants: 43680 C2, -4095 C2 and 126 C2 on S0, Q1 and Q2 for
c2 (P0, L1 and L2 for n2), 32 C1 and -C1 on S0 and Q1 for c1, and 1040 on P0 for ld_mean, with C1
and C2 the constants above. Each step multiplies a copy by one signed radix-256 digit of its
constant, least significant first. A 42-bit accumulator starts at the rounding half of its result
and moves right by 8 bits between digit weights, so after the last digit it holds exactly the
model's rounded shift by 40, 32 or 16 bits. The four results take 45 steps, and each is written
into a copy that no later step reads, where it is held until the next pass ends. c1, c2 and n2
are the low 32 bits of the accumulator. The model's checks on S1 and on the 44-bit numerators keep
them below 2\ :sup:`31` in magnitude, so the saturation of the model never acts. ``fit_valid``
comes 49 cycles after the last bin leaves the fit unit. A quadratic phase of b/2 f\ :sup:`2` rad on
each element, with b the dispersion in rad/bin\ :sup:`2`, gives c2 = b 65,536/(2 pi) 2\ :sup:`16`,
and a roll-off of exp(-a f\ :sup:`2`) on each element gives n2 = -(2a/ln 2) 1024 2\ :sup:`16`.

4.9 Summary fields and alarms
-----------------------------

The summary takes its PDL over the 63 bins f = -31 to 31 and its DGD over the 62 pairs
f = -30 to 31.

- ``pdl_max`` is the largest pdl and ``pdl_mean = (sum pdl * 1040 + 2^15) >> 16``
  (1,040 = round(2\ :sup:`16`/63)).
- ``dgd_max`` is the largest dgd and ``dgd_mean = (sum dgd * 1057 + 2^15) >> 16``
  (1,057 = round(2\ :sup:`16`/62)).

The alarms compare strictly against the thresholds sampled at the snapshot's commit:

- PDL when ``pdl_max > THR_PDL`` (16 bits unsigned),
- DGD when ``dgd_max > THR_DGD`` (16 bits unsigned),
- dispersion when ``|c2| > THR_DISP``, with \|c2\| exact as 32 bits unsigned (2\ :sup:`31` for
  c2 = -2\ :sup:`31`) and the threshold 32 bits unsigned,
- narrowing when ``n2 < 0`` and ``-n2 > THR_NARROW``, with -n2 exact in 33 bits and the threshold
  32 bits unsigned.

The reset thresholds are 6 dB of PDL (0x600), one tap spacing of DGD (0x400), 16 units/bin\ :sup:`2`
of dispersion (0x10_0000 in Q.16) and 16/1024 of log2 per bin\ :sup:`2` of narrowing (0x10_0000).

4.10 Accuracy against floating point
------------------------------------

model/compare_float.py runs the model on taps from model/jma_channel.py with the main tap at 15
and 16, PDL, DGD, dispersion and narrowing swept, and noise of 0.5 and 2 LSB. It draws each case
1,000 times, each draw with its own random rotations and noise, once with the PDL and the DGD on one
pair of axes and once with a third random rotation between them, which puts the two axes at
independent angles. For every draw the floating-point reference is computed from the same quantized
taps, with a floating-point FFT, singular values, eigenvalues of J(f) adj J(f - 1), the same
detrended unwrap and least squares. It is also compared with the channel parameters. The two tables
hold its output at commit ba18a9a (``python3 model/compare_float.py``, seeds 1 to 999,019), whose
model is that of commit 3a38c9e. PDL bin and DGD pair are the largest errors over 63 bins and 62
pairs and over the 1,000 draws. PDL mean, DGD mean, c2 and n2 are the signed errors of largest
magnitude over the draws, and DGD avg is the mean of the signed DGD mean error over the draws. PDL
is in dB, DGD in units of 2 pi/65,536 per bin, c2 in units per bin\ :sup:`2` and n2 in ld units
(Q.10 of log2) per bin\ :sup:`2`.

PDL and DGD on one pair of axes:

==============  =======  ========  ========  ========  =======  =======  =======  ========  ========  =======  =======
Error           Model against float on the same taps                              Float against the channel
--------------  ----------------------------------------------------------------  ------------------------------------
Case            PDL bin  PDL mean  DGD pair  DGD mean  DGD avg  c2       n2       PDL mean  DGD mean  c2       n2
==============  =======  ========  ========  ========  =======  =======  =======  ========  ========  =======  =======
base            0.232    -0.035    511.2     33.6      1.6      0.074    -0.009   0.021     263.5     0.108    -0.032
main 15         0.263    -0.034    521.6     36.6      1.0      0.068    0.010    0.027     260.9     -0.108   -0.032
pdl 0.5         0.317    -0.035    485.8     35.9      1.6      -0.073   -0.011   0.021     262.5     0.098    -0.031
pdl 3           0.265    -0.033    551.2     39.6      1.6      0.065    0.010    0.022     261.0     0.114    -0.035
pdl 6           0.337    -0.043    581.7     51.3      3.3      0.082    -0.012   0.029     267.5     0.188    -0.037
dgd 0.25        0.257    -0.036    445.1     51.8      9.1      -0.070   -0.009   0.022     191.0     0.107    -0.015
dgd 1           0.274    -0.032    406.2     7.5       0.2      0.048    0.008    -0.016    -8.9      0.139    -0.138
dgd 2           0.221    -0.034    322.4     -5.1      -0.4     0.060    -0.010   -0.020    0.2       -0.014   0.002
disp 0.001      0.286    -0.035    531.5     38.0      2.4      0.067    0.011    0.022     258.2     0.117    -0.035
disp -0.002     0.291    -0.038    499.5     31.9      3.7      0.075    0.011    -0.024    250.5     -0.124   -0.034
disp 0.004      0.235    -0.034    408.9     33.9      4.5      0.055    0.010    0.028     226.7     0.170    -0.033
main 15 disp    0.247    -0.036    462.2     37.6      3.9      -0.084   0.011    0.032     256.0     0.102    -0.033
narrow 0.0002   0.248    -0.033    495.4     37.3      1.1      -0.066   0.011    -0.021    242.0     0.115    -0.036
narrow 0.0005   0.358    -0.032    567.8     34.5      0.8      0.074    0.012    0.020     229.1     0.130    -0.037
main 15 narrow  0.369    -0.033    478.3     31.4      0.7      0.086    0.015    0.023     230.5     -0.129   -0.040
all             0.341    -0.029    481.9     10.6      0.7      -0.089   -0.010   -0.020    -10.0     -0.111   -0.140
noise 0.5       0.297    -0.033    510.7     35.7      1.8      -0.066   -0.010   0.048     280.9     0.203    -0.045
noise 2         0.251    -0.032    614.7     52.1      6.4      0.069    0.009    0.270     431.2     -0.924   -0.110
noise 2 disp    0.297    -0.032    626.6     71.2      6.8      -0.069   0.011    0.243     416.8     0.677    -0.120
largest         0.369    0.043     626.6     71.2      9.1      0.089    0.015    0.270     431.2     0.924    0.140
==============  =======  ========  ========  ========  =======  =======  =======  ========  ========  =======  =======

PDL and DGD axes at independent angles:

==============  =======  ========  ========  ========  =======  =======  =======  ========  ========  =======  =======
Error           Model against float on the same taps                              Float against the channel
--------------  ----------------------------------------------------------------  ------------------------------------
Case            PDL bin  PDL mean  DGD pair  DGD mean  DGD avg  c2       n2       PDL mean  DGD mean  c2       n2
==============  =======  ========  ========  ========  =======  =======  =======  ========  ========  =======  =======
base            0.252    -0.036    488.9     33.0      1.2      -0.059   0.010    0.035     260.5     0.103    -0.032
main 15         0.257    -0.029    485.1     34.9      1.4      -0.072   -0.011   0.034     256.9     -0.130   -0.033
pdl 0.5         0.280    -0.046    510.3     40.1      1.3      -0.063   0.010    0.048     259.8     0.103    -0.032
pdl 3           0.261    -0.033    519.0     52.9      1.4      0.079    0.012    0.028     261.0     0.110    -0.035
pdl 6           0.310    -0.049    734.0     46.5      3.1      -0.119   0.014    0.029     265.5     0.133    -0.038
dgd 0.25        0.260    -0.034    484.5     51.7      8.7      -0.063   0.010    0.030     189.3     0.094    -0.013
dgd 1           0.309    -0.033    408.0     8.5       0.1      -0.057   -0.008   0.030     -8.9      0.153    -0.138
dgd 2           0.195    -0.034    325.1     -3.2      -0.3     0.068    0.009    0.022     0.2       -0.012   0.002
disp 0.001      0.244    -0.043    534.0     35.5      1.9      -0.061   0.010    0.032     259.0     0.120    -0.032
disp -0.002     0.248    -0.039    481.9     36.5      4.2      -0.057   0.010    0.039     251.5     -0.105   -0.034
disp 0.004      0.256    -0.034    371.7     34.0      3.3      0.061    -0.008   0.042     226.7     0.172    -0.031
main 15 disp    0.253    -0.031    434.9     39.8      4.1      -0.071   0.012    0.035     251.6     0.138    -0.037
narrow 0.0002   0.274    -0.030    497.4     31.9      0.9      0.063    0.011    0.031     242.5     0.104    -0.034
narrow 0.0005   0.328    -0.033    518.8     30.9      0.7      0.076    0.011    0.031     224.6     0.141    -0.036
main 15 narrow  0.315    -0.028    570.6     28.8      1.3      -0.094   0.014    0.028     230.1     -0.108   -0.036
all             0.452    -0.030    522.8     8.9       0.4      -0.076   0.011    0.018     -9.5      -0.105   -0.138
noise 0.5       0.259    -0.038    562.0     41.3      1.3      -0.057   0.010    0.060     276.7     0.202    -0.044
noise 2         0.290    -0.038    641.4     56.5      6.1      -0.071   -0.009   0.258     500.8     0.703    -0.136
noise 2 disp    0.283    -0.031    695.2     64.9      6.2      0.067    0.009    0.214     410.7     0.820    -0.112
largest         0.452    0.049     734.0     64.9      8.7      0.119    0.014    0.258     500.8     0.820    0.138
==============  =======  ========  ========  ========  =======  =======  =======  ========  ========  =======  =======

Over 1,000 draws of each case the model follows floating point within 0.37 dB of PDL per bin and
0.043 dB in the mean with the axes together, and within 0.45 dB and 0.049 dB with them apart. It
follows c2 within 0.089 and 0.119 units/bin\ :sup:`2` (against 10.4 for 0.001 rad/bin\ :sup:`2`) and
n2 within 0.015. DGD differs by up to 627 and 734 units on a single pair and by up to 71 units in
the mean. These are the extremes of the draws taken, not bounds: with ``--draws 100`` the script
gives 0.31 dB, 641 units and 52 units, and the tails grow with the number of draws.

The model's PDL mean reads low: its error is below zero on 18,287 of the 19,000 draws with the axes
together and 18,257 with them apart, -0.012 dB on average. Its DGD mean reads high on average, by
2.7 units over all draws with the axes together and 2.5 with them apart, and by up to 9.1 units in
the mean of a case (DGD of a quarter tap spacing). The error is above zero on 10,982 and 10,876 of
the 19,000 draws. Each pair's DGD is a magnitude, so the model's extra phase error raises it where
the DGD is small against that error, and the bias is near zero at one and two tap spacings.

The pairwise error comes from the bins, not from the Jones arithmetic: against floating point on the
model's own integer bins the same run gives at most 0.213 dB of PDL and 19.9 units of DGD with the
axes together and 0.170 dB and 19.8 units with them apart, which is what the narrower paths of
sections 4.6 and 4.7 cost (0.063 dB and 1.6 units at the widths before them, on one draw of each
case). Taps with one dominant main tap of 400 give bins of about 100 LSB (the largest component over
all draws is 257), because the FFT scaling is sized for 32 aligned full-scale taps (section 4.2),
and the rounding of the scaled stages and twiddles then limits the phase difference of adjacent
bins. The channel columns measure the quantized 32-tap sets themselves: at fractional DGD the
per-pair phase of the taps scatters, and its mean lies up to 501 units above 1,024 times the DGD.

4.11 Constants
--------------

The constants are those that the model computes, printed from it. The table lists the scalar
ones.

========================  ================  =========================================
Name                      Value             Definition
========================  ================  =========================================
CORDIC iterations         16
Angle bits, phase bits    20, 16
CORDIC gain K             1.64676025786545  prod sqrt(1 + 2^-2i), i = 0 to 15
PDL_CONSTANT, shift       49321, 16         round(10 log10(2) 256/1024 2^16)
SQRT_GAIN_CONSTANT        31012, 16         round(2^16/K^1.5)
SQRT_PRESCALE             12                magnitude << 12 before the root
MEAN63_CONSTANT           1040, 16          round(2^16/63)
MEAN62_CONSTANT           1057, 16          round(2^16/62)
FIT_N                     63                bins f = -31 to 31
FIT_T2                    20832             sum f^2
FIT_T4                    12395040          sum f^4
FIT_DEN                   346915296         N T4 - T2^2
C1_CONSTANT, shift        52779936, 32      round(2^40/T2)
C2_CONSTANT, shift        207709475, 40     round(2^56/DEN), also for n2
Reset step                32768             pi per bin
========================  ================  =========================================

The table gives the widths that the model checks, in bits, as model/jma_model.py names them.

========================  ================  =========================================
Name                      Bits              Values held
========================  ================  =========================================
MANTISSA_BITS             10                bin mantissas, signed
DET_BITS                  22                components of D, signed
FROB_BITS                 22                F, unsigned
NORM_BITS                 14                fn (drn and din 15, q 28, s1n 15)
SPLIT_BITS                12                hn, m12n and m21n
ROOT_BITS                 14                gm and the rotation input (magnitude 16)
SCALE_BITS                15                tj and sj (X 31, Y 32)
UNWRAP_BITS               24                u, signed
========================  ================  =========================================

The table gives the CORDIC angle table in units of 2 pi/2\ :sup:`20`.

===  ========  ===  ========
i    A_i       i    A_i
===  ========  ===  ========
0    131,072   8    652
1    77,376    9    326
2    40,884    10   163
3    20,753    11   81
4    10,417    12   41
5    5,213     13   20
6    2,607     14   10
7    1,304     15   5
===  ========  ===  ========

The table gives LOG_TABLE, entry i at row i - (i mod 16) and column i mod 16.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
i      +0    +1    +2    +3    +4    +5    +6    +7    +8    +9    +10   +11   +12   +13   +14   +15
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
0      0     11    23    34    45    57    68    79    90    100   111   122   132   143   153   164
16     174   184   194   204   214   224   234   244   254   264   273   283   292   302   311   320
32     330   339   348   357   366   375   384   393   402   411   419   428   436   445   454   462
48     470   479   487   495   504   512   520   528   536   544   552   560   568   576   584   591
64     599   607   614   622   629   637   644   652   659   667   674   681   689   696   703   710
80     717   724   731   738   745   752   759   766   773   780   787   793   800   807   813   820
96     827   833   840   846   853   859   866   872   879   885   891   898   904   910   916   922
112    929   935   941   947   953   959   965   971   977   983   989   995   1001  1007  1012  1018
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The table gives the 12-bit twiddles W64\ :sup:`m` as (re, im). Entry 0 is bypassed.

===  ==============  ===  ==============  ===  ==============  ===  ==============
m    (re, im)        m    (re, im)        m    (re, im)        m    (re, im)
===  ==============  ===  ==============  ===  ==============  ===  ==============
0    (2047, 0)       12   (784, -1892)    24   (-1448, -1448)  36   (-1892, 784)
1    (2038, -201)    13   (595, -1960)    25   (-1583, -1299)  37   (-1806, 965)
2    (2009, -400)    14   (400, -2009)    26   (-1703, -1138)  38   (-1703, 1138)
3    (1960, -595)    15   (201, -2038)    27   (-1806, -965)   39   (-1583, 1299)
4    (1892, -784)    16   (0, -2048)      28   (-1892, -784)   40   (-1448, 1448)
5    (1806, -965)    17   (-201, -2038)   29   (-1960, -595)   41   (-1299, 1583)
6    (1703, -1138)   18   (-400, -2009)   30   (-2009, -400)   42   (-1138, 1703)
7    (1583, -1299)   19   (-595, -1960)   31   (-2038, -201)   43   (-965, 1806)
8    (1448, -1448)   20   (-784, -1892)   32   (-2048, 0)      44   (-784, 1892)
9    (1299, -1583)   21   (-965, -1806)   33   (-2038, 201)    45   (-595, 1960)
10   (1138, -1703)   22   (-1138, -1703)  34   (-2009, 400)    46   (-400, 2009)
11   (965, -1806)    23   (-1299, -1583)  35   (-1960, 595)    47   (-201, 2038)
===  ==============  ===  ==============  ===  ==============  ===  ==============

5 Clocks, resets and clock gates
================================

5.1 Clocks and modes
--------------------

The block has two clocks and two resets and is timed in two modes. The table names them as the
sign-off configuration does.

=============  ================================  ================================  ===============
Name           Kind                              Functional mode ``func``          Shift ``shift``
=============  ================================  ================================  ===============
``clk``        core clock                        709 ps, setup uncertainty 21 ps,  10 ns
                                                 hold 10 ps
``reg_clk``    port clock, asynchronous to clk   5 ns, setup uncertainty 150 ps,   10 ns
                                                 hold 10 ps
``rst_n``      core reset, active low            two-flop synchronizer, then       held inactive
                                                 synchronous reset of clk domain
``reg_rst_n``  port reset, active low            two-flop synchronizer, then       held inactive
                                                 synchronous reset of reg_clk
``scan_en``    scan enable                       held at 0                         timed as a port
=============  ================================  ================================  ===============

Only the register access crosses between the domains. The request and the acknowledge each pass a
two-flop synchronizer (``jma_sync``, stages ``meta_q`` and ``sync_q``), and direction, address,
write data and read data are held stable in their source domain for the whole handshake
(doc/interface.rst, section 6). Every crossing path is constrained by ``set_max_delay
-ignore_clock_latency`` of one clk period and ``set_false_path -hold``, never by clock groups,
and so are the two reset pins into their synchronizers. Each reset synchronizer
(``jma_reset_sync``) gives an active-high ``rst`` that rises at the second edge after its pin falls
and falls at the second edge after it rises, and the registers behind it take the reset at the
next edge.

5.2 Core reset alone
--------------------

While the core is in reset, from the edge at which the reset takes hold (section 5.1), ``tap_ready``
and ``res_valid`` are low and no register access is performed, so a pending port request waits. The
reset clears both slots, the framing state (a long snapshot's tail being dropped included), the
sequence counter, the frames and banks in flight, the descriptors, the FIFO and its credits, every
configuration register to its reset value, the sticky status, the counters and the capture state
(arm, busy, done). The SRAM contents become invalid. A summary that was leaving is cut
(``res_valid`` falls without ``res_last``), and a snapshot that was arriving is lost. The port
domain is untouched.

The core's read-data hold register is kept through a core reset, so a read that the port had seen
acknowledged before the reset still returns its own data. ``reg_ack`` is a port-domain register,
so a core reset never withdraws it. An access that the reset cuts before the port has seen its
acknowledge is performed again after the reset, on the reset registers, and acknowledged once.

5.3 Port reset alone
--------------------

A port reset clears the host request register, the internal request, ``reg_ack``, ``reg_rdata``
(to 0) and the port's acknowledge synchronizer. When the core sees the internal request low, it
drops its acknowledge, and a result read that was waiting is abandoned without an acknowledge. The
core's registers, the streams and the analysis are untouched. An access cut by a port reset may
or may not have been performed in the core, and the host gets no acknowledge for it.

5.4 Both resets
---------------

Each domain behaves as above, and the two resets may be asserted and released in either order. If
the port leaves reset first, a new request waits for the core. If the core leaves reset first, it
is idle until the port sends a request. Held together for at least their minimum lengths, the two
resets leave the block in the same state from any start state, apart from the SRAM contents and the
read-data hold register.

5.5 Minimum reset lengths
-------------------------

``rst_n`` must be low for at least 32 clk cycles (22.7 ns). The length is set by the handshake.
The worst case is an access that the core acknowledges at the last clk edge before its reset takes
hold, while the port still sees the request high. If the port catches that acknowledge, it drops
its request, and the fall must reach the core's synchronizer before the core leaves reset, or the
core would perform the access a second time. The table adds up the path from that acknowledge to
the request falling at the core.

=============================================================  ==========  ==========
Step                                                           ns          clk cycles
=============================================================  ==========  ==========
Acknowledge crossing to the port, at most one clk period       0.71        1.0
First port sample, at most one reg_clk period                  5.0         7.1
Port synchronizer second stage                                 5.0         7.1
Port drops the request at the next edge                        5.0         7.1
Request crossing to the core                                   0.71        1.0
Sum                                                            16.4        23.2
A metastable first sample adds one reg_clk period              21.4        30.2
=============================================================  ==========  ==========

The core's synchronizer first samples the request two clk edges after ``rst_n`` rises, and the
acknowledge can be launched up to two edges after ``rst_n`` falls, so the two reset synchronizer
delays cancel and the pin must stay low for 30.2 cycles. 32 cycles covers it with 1.3 ns to spare,
which also covers the 150 ps of reg_clk uncertainty. At 16 cycles (11.3 ns) a write acknowledged just
before the reset was performed again after it. The same length lets the port take its read data
from the hold register before the core can serve the next read.

``reg_rst_n`` must be low for at least 4 reg_clk cycles (20 ns). Its synchronizer then holds the
port in reset for at least three edges, even when the first sample of the falling pin is
metastable, and the internal request stays low for at least 15 ns. Within that time the core must
see the request fall and drop its acknowledge, so that the port does not see the old acknowledge
when it leaves reset. That takes at most 4.3 ns: a crossing, up to three clk edges of synchronizer
with a metastable sample, the acknowledge register and the crossing back. A result read that
waits behind a capture burst (up to 65 clk cycles) does not lengthen the reset, because the core
abandons it as soon as it sees the request low.

Verification applies both resets at these lengths, alone and together, from a random start state
and at every cycle offset of a register read and of a write.

5.6 Clock gates
---------------

Every clock gate is an ICG (``ICGx1_ASAP7_75t_R``) behind the wrapper ``jma_clock_gate``, with its
test enable on ``scan_en``. Each FFT pipeline, the Jones unit and the fit unit have their own
gate. The two capture writers run on the free clock: their 150 registers load through their own
enables on captured bins, so a gate would save at most their clock power, about 0.1 mW (finding
R3-3 of doc/design_review.rst). A gate's enable is the unit's reset ORed with its busy output, which is high
while the unit holds any work: pipeline drain, the fit solve, and a summary not yet in the FIFO
included. The reset is part of every enable because a gated flop sees a synchronous reset only on
a clock edge. The layout replicates a unit's gate at every clock tap that the unit covers (section
7.4).

6 Test structures
=================

The block has full scan with synchronous resets and clock gating. The flow replaces every flop by
its scan twin after the floorplan (DFFHQNx1 to x3 by SDFHx1 to x3) and stitches the chains by
location after the first global placement. The table lists the chains.

========  =======  ===========  ============================================
Chains    Clock    Ports        Rule
========  =======  ===========  ============================================
0 to 14   clk      scan_in/out  balanced within one flop
15        reg_clk  scan_in/out  the port domain only, so no chain crosses clocks
========  =======  ===========  ============================================

The ASAP7 scan flops have only a QN output, and QN of each flop drives the scan input of the next,
so every hop inverts. A flop at position i (0 at ``scan_in``) holds the bit shifted in i edges
before, inverted i times. In a chain of n flops a bit appears at ``scan_out`` n - 1 edges after it
was shifted in, inverted n times, so inverted when n is odd. The scan shift simulation accounts for
this. No chain ends on a synchronizer's first stage. ``scan_en`` drives every clock gate's test
enable and the scan multiplexers, and it gets a buffer tree. Shift runs at 100 MHz on both clocks.
The RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unconnected, because the chains are inserted
by the flow.

7 Physical design
=================

7.1 Cell count
--------------

The table gives the cells and registers of each top-level instance in the synthesis of the
design's file list at ``FFT_PIPES`` = 4 (LVT and RVT at SS, commit d7b8c0a,
runs/resized_placement.rst), beside the plan's estimate.

==========================  =================  =======  =========  ====================
Unit                        Instance           Cells    Registers  Plan
==========================  =================  =======  =========  ====================
FFT pipelines               ``g_fft[0..3]``    34,926   8,644      32,000
Jones unit                  ``u_jones``        48,721   6,428      40,000
Fit unit                    ``u_fit``          7,417    1,428      7,000
Summary and FIFO            ``u_summary``      8,487    2,210      3,000
FFT scheduler               ``u_sched``        4,705    1,476      1,500 (with capture)
Tap capture                 ``u_capture``      1,137    424
Result capture              ``u_result``       532      156        500
Register file               ``u_regs``         1,178    296        1,000 (with port)
Register port               ``u_port``         172      80
Resets, gates, top                             630      4
Total                                          107,905  21,146     85,000
==========================  =================  =======  =========  ====================

The block is 1.27 times the planned 85,000 cells and just under the 110,000 synthesized cells
that sign-off of one ASAP7 level fits on this machine. The Jones unit takes the largest part of
the excess (8,700 of 22,900 cells). Its arithmetic (sections 4.6 and 4.7) needs 62 real products
of two operands where the estimate assumed about 40: 16 for D and F, 3 for q and fn\ :sup:`2`, 32
for the adjugate product, 7 for the discriminant and 4 for X and Y. Two constant products and
three CORDICs of 16 iterations (vectoring and rotation for the square root, vectoring for the DGD
phase) come on top. The summary and FIFO add 5,500 cells and the scheduler and tap capture 4,300
over their estimates, the FFT pipelines 2,900.

The first synthesis, of the arithmetic before the bin mantissa stage, gave 157,373 cells with
93,704 in the Jones unit and 11,940 in the fit unit (runs/first_synthesis.rst). The mantissa stage
and the narrower paths of sections 4.6 and 4.7 brought the Jones unit to the figure above. The
Jones unit's early bundle and the result SRAMs written from their own streams keep PDL, DGD and
the norm out of the fit unit's pipeline and need no line that delays one stream to meet the
other, and the running sums replace the fit unit's moment multipliers.

The four pipelines hold 8,685 to 8,787 cells each, so a single pipeline would leave about 82,000
cells plus its selects. ``FFT_PIPES`` stays at 4, which the 64-cycle rate needs.

7.2 Outline and regions
-----------------------

The outline is a rectangle at 1.6:1, wide east-west, sized for 63% utilization from the synthesis
of the design's file list with every flop counted as a scan flop. Its 19,413 um\ :sup:`2` of cells
and macros, of which 1,671 um\ :sup:`2` are macros (4 x 61.7, 8 x 87.8 and 2 x 361.2), and about
3,000 taps give a core of 222.480 x 139.050 um (30,936 um\ :sup:`2`), which starts at 63.1%. The
outline is fixed from then on (flow/pennar_jma/setup.tcl).

The regions follow the data flow from west to east. The two macro columns are set by the macro
widths plus room for halo and pins (14.63 and 16.72 um in 17.80 and 20.02 um), and the west
column by the input SRAMs and the tap pin registers. The logic regions share the rest in
proportion to their cell area. The table gives the regions of the flow's floorplan settings
(flow/pennar_jma/settings/floorplan.tcl) with the area that the placement of the resized outline
put in each (cells, taps and SRAMs, runs/resized_placement.rst).

===========  ==========  =========  ===========  ===========  ===========
Region       x share     Width um   Area um2     Placed um2   Utilization
===========  ==========  =========  ===========  ===========  ===========
West         0 to 6%     13.35      1,856        1,008        54.3%
FFT bands    6 to 37%    68.97      9,590        6,620        69.0%
Bin column   37 to 45%   17.80      2,475        1,656        66.9%
Jones, fit   45 to 91%   102.34     14,230       9,085        63.8%
East         91 to 100%  20.02      2,784        1,847        66.3%
Core         100%        222.48     30,936       20,215       65.3%
===========  ==========  =========  ===========  ===========  ===========

The placed figures include the scan flops, the scan enable tree, the port buffers and the repair
of placement. The first plan gave the Jones and fit region 37% of the width, which put it at 86%
before that growth while the FFT bands sat at 59%. The placement script reports the utilization
of every region.

The regions hold the following.

- West column: the tap pin registers, the four input SRAMs, one flush with the west edge at the
  north end of each FFT band with its pins facing east, and the tap capture and scheduler in the
  free height.
- FFT bands: four bands of 34.76 um stacked north to south, band k for tap set k, stages in order
  from west to east.
- Bin column: the two banks of element k stacked at the middle of band k, mirrored so that their
  pins face east. The west keep-out reaches 0.07 um into the FFT bands.
- Jones and fit: the bank read registers beside the bin SRAM pins, the Jones datapath from west to
  east and the fit unit in the north part.
- East column: the two result SRAMs stacked flush with the east and north edges, pins facing west,
  and the result capture, the summary FIFO, ``jma_regs`` and the result stream pins below them.

Every SRAM has a 1.08 um keep-out, 2.16 um on its pin side. The register port pins and
``jma_reg_port`` sit on the north edge from 70 to 90% of the width, above the east end of the
Jones region and close to ``jma_regs``. Scan pins are spread along the south edge in chain order,
with ``scan_en`` in the middle, and ``clk`` and ``rst_n`` enter at the southwest corner.

7.3 Slices
----------

A flow script places the FFT delay lines, the FFT stage registers and the Booth sum and carry
registers of the Jones and fit multipliers in bit-sliced rows before global placement. Each
register group gets a slot region with one row per bit in bit order and one flop-wide column per
delay stage or lane. One column per delay stage would be 63 columns of SDFHx1 (1.35 um), 85 um,
wider than a 68.97 um band, so a group folds into tiers: the 32-deep delay line in one tier
(43 um) and the 16- to 1-deep lines in the next (42 um), each in bit order. The script finds the
registers by name pattern, places and fixes them, and all other logic is placed around them. A
check after legalization reports every sliced register inside its slot region, in bit order, with
none outside. Register names therefore keep their bit indices through synthesis.

7.4 Clock tree
--------------

The clock enters at the southwest corner, and the Jones unit and the result SRAMs lie at the far
east. A pre-placed trunk of strong buffers on M6 and M7 with double width and spacing runs from
the pin to the core centre and feeds an H-tree of 16 taps, one at the centre of each cell of a
4 x 4 grid (55.6 x 34.8 um). The tree builder works only below the taps. Clock gates sit at the
taps, so every sink sees the same depth: a gated unit gets one gate for each tap region that it
covers, and ungated logic gets an always-enabled gate at its tap. The SRAM clock pins hang on the
register tree.

The target is at most 380 ps of insertion delay and 60 ps of skew at every corner. The path to a
sink is about 181 um of trunk to the centre, 136 um of H-tree (55.6, 34.8, 27.8 and 17.4 um) and
at most 45 um below the tap, about 362 um at the far corner, driven through six buffer stages, one
clock gate and a leaf level. The plan's estimate was near 300 ps at SS for the first outline. The
flow's clock stage so far builds the tree builder's own tree without the trunk and the H-tree,
and on the resized outline it gave 287 to 298 ps at the flops and 11 ps of skew with placement
parasitics (runs/resized_placement.rst). Extracted figures and the balance of the gated branches
are not measured yet.

7.5 Power grid
--------------

Signals route on M2 to M7. The power grid has rails on M1 and M2 (0.018 um at 0.54 um pitch),
straps on M5 and M6 (0.12 and 0.288 um at 5.4 um pitch) over the standard cells and over every
SRAM, whose supply pins are on M4, and a mesh on M8 and M9 (1.6 um at 6.4 um pitch). Over the
SRAMs the M5 straps run at half the pitch so that they cross every M4 supply pin. The block's
supply pins are the M9 straps.

The limit is 3% static IR drop on each rail. The analysis feeds each net at the M9 straps and uses
the typical corner, the activity of the sustained workload, and 2 mW for each 64-word SRAM and
3 mW for each 128x64 SRAM. The macros alone then take 30 mW, 0.97 W/mm\ :sup:`2` over the core. The
3% is the block's own limit, and the DSP top adds its own drop to it (doc/integration.rst).

7.6 Timing budget
-----------------

At SS a 709 ps cycle leaves about 560 ps for logic after the uncertainty, the 5% derates, clock to
output, setup and the scan multiplexer. Multipliers take two stages (Booth and tree, then the final
adder), a CORDIC stage holds one or two iterations, and the square roots and logarithms are
pipelined to the same depth. Input and bin SRAM read data is registered at once beside the macro
(240 ps of derated access plus wire and setup). The unwrap is the one recursion that no pipelining
removes. ``res_ready`` drives the output register's load enable and the FIFO read through a
buffered enable, about 150 ps against the 333 ps left after its input delay and the uncertainty.

7.7 Spare cells
---------------

The block carries spare cells for metal-only ECOs. A change of that kind typically needs a few
gates and a register near the logic that it mends, so the spares come in small groups spread over
the logic rather than in one bank. Each group holds the cells below, 12 cells and 1.49 um\ :sup:`2`
in one row of 5.5 um.

==================  =====  =============================================
Cell                Count  Use
==================  =====  =============================================
SDFHx1 (RVT)        2      register, the design's own scan flop
NAND2x1, NOR2x1     2, 2   logic
INVx2               2      inversion
BUFx4               2      drive of a longer ECO net
TIELOx1, TIEHIx1    1, 1   constant sources
==================  =====  =============================================

48 groups give 576 cells, 0.47% of the 122,000 placed cells, and 71 um\ :sup:`2`, 0.23% of the
core. That is one group for every 400 um\ :sup:`2` of placed logic, a square of 20 um, so a spare
is a wire of at most a few picoseconds at SS from the logic that it mends. In the placed layout
half of the registers have a group within 9.8 um and all within 29.2 um. The groups are shared among
the regions of section 7.2 in proportion to their standard-cell area after global placement, and
within a region each group goes to the centroid of the logic in one tile of a grid, the tiles with
the most logic first.

The groups are created after global placement and scan stitching, so they stay out of the chains.
Every input is tied to the group's TIELO cell and every output is left open. The flops take the
functional clock, so they stand on the clock tree like other registers and an ECO only has to
rewire their data pins. The gates, the tie cells and the tie nets are kept from repair by
dont_touch. The flops stay free, because the tree builder must move their clock pins. Every cell is
named ``spare_<region>_<group>_<kind>_<index>``, for example ``spare_jones_07_nand2_1``, so that
``get_cells spare_jones_*_nand2_*`` finds the NAND2 gates of the Jones region.

8 Release 1.1
=============

8.1 Change
----------

Release 1.1 changes two register fields (doc/interface.rst, section 6.5). COUNT_FLAGGED counts the
summaries with any of the four alarm bits set, and no longer those with only a framing flag. The
version field of ID becomes 0x02. Everything else, ALARM with its seven sticky bits and
COUNT_ANALYZED included, stays as in release 1.0. In the RTL the change is the count enable
``|alarm_set[3:0]`` in place of ``|alarm_set`` and the constant ``8'h02`` in ``ID_VALUE``, both in
``jma_regs``.

Release 1.1 is made as a metal-only ECO of the routed 1.0 layout. The 1.0 RTL, netlist and layout
stay as they are and are still built and signed off. The 1.1 RTL is the 1.0 RTL with the patch in
eco/, and the 1.1 layout is the 1.0 layout with spare gates of section 7.7 wired into the logic,
the same cells in the same places, and new wiring only on the nets that the change needs.

8.2 Join points
---------------

The synthesized 1.0 logic offers a join point for both fields. The summary flops have inverting
outputs, so the terms below are read from the flops' QN nets.

- The active-low count enable of COUNT_FLAGGED is an AND3 (``u_regs._1248_``) of three terms:
  (not written, or none of alarms 0 to 2), (not written, or neither alarm 3 nor the long flag) and
  (not written, or neither the short nor the id flag). Its second and third inputs move to one new
  term, (not written, or not alarm 3), built from a spare NOR2 of the two QN nets and a spare
  inverter. The framing flags then drop out, and the two AO21 gates that built the old terms are
  left without loads.
- Bit 8 of the read data takes its 1 at the ID address from the ID decode (``u_regs._0344_``) on
  the last input of an OR4 (``u_regs._1241_``), whose output is ANDed with the register read
  ahead of the read hold register. That input moves to the tie-low net of a spare group.
- Bit 9 has no such OR, and its read multiplexer (``u_regs._0771_``) also carries the data of the
  result window. It takes the ID decode already ANDed with the register read
  (``u_regs._0634_``, which the upper ID bits use) through a spare NOR2 and inverter, an OR with
  the multiplexer, ahead of the AO32 that loads its read hold register. The bare decode would set
  bit 9 on a result read as well, where the hold register loads from the result SRAMs.

Each join takes the spare group nearest to the cells that it joins, spare_jones_19 for the count
enable and spare_jones_23 for the ID bits, each about 10 um from them. The change uses four spare
gates (two NOR2x1 and two INVx2) and one tie-low net. No spare flop is needed.

8.3 Rerouted nets
-----------------

A metal-only change rewires exactly the nets whose pins change. The table derives their number,
which the ECO's sign-off holds as a goal.

=================================================  =====  =========================================
Nets                                               Count  Reason
=================================================  =====  =========================================
Outputs of the two NOR2 and the two inverters      4      new nets
QN of alarm 3 and the buffered QN of written       2      gain a NOR2 input
ID decode ANDed with the register read             1      gains a NOR2 input
Bit 9 read multiplexer                             1      moves from the AO32 to a NOR2
ID decode                                          1      loses its OR4 input
Outputs of the two AO21 of the old enable          2      lose their only load
Tie-low nets of spare_jones_19 and spare_jones_23  2      give up the spare inputs, and one takes
                                                          the OR4 input
Total                                              13
=================================================  =====  =========================================

Every other net keeps its wiring. The supply straps on M8 and M9 and every via to them are
unchanged, since signal wiring stays on M2 to M7 with M1 at the pins. After the change 44 groups
are untouched, and spare_jones_19 and spare_jones_23 keep one NOR2, one inverter and their other
cells, so both can serve another change.

9 Release 1.2
=============

9.1 Change
----------

Release 1.2 recovers area. It has the function of release 1.1 and no RTL change: the flow lays out
the netlist of the patched 1.1 RTL (section 8.1), so the ID register still reads 0x4A4D_0204 and
releases 1.1 and 1.2 differ only in layout. Firmware sees the same block. The block keeps its
clock, modes, ports, pin sides and order, and every locked limit, and is laid out again in an
outline whose die area is at most 28,549 um\ :sup:`2`, 90% of the 31,721.4 um\ :sup:`2` of 1.0.
Releases 1.0 and 1.1 stay as they are and are still built and signed off.

The outline is the one target that 1.2 replaces. The 1.0 outline was sized for 63% starting
utilization at RTL freeze (section 7.2), and 1.2 starts at 70.2% in the smaller die. The locked
limits hold no starting utilization and bound the die at 31,721.5 um\ :sup:`2`, which 1.2 meets,
and the 1.2 configuration adds its own goal of 28,549 um\ :sup:`2`. The project's floorplan check
takes the starting utilization and the outline from the layout's own settings.

The 1.2 layout runs the same stage scripts and Tcl library as 1.0 with its own settings in
flow/pennar_jma/compact, which the scripts read after the base settings: outline, starting
utilization, region shares, density caps and placement density. Everything else (grid, tree,
slices, scan, spares) keeps the 1.0 settings, which the sections below check against the smaller
outline.

9.2 Outline
-----------

The routed 1.0 layout holds 19,436.5 um\ :sup:`2` of cells, 100.5 um\ :sup:`2` of taps and
1,671.4 um\ :sup:`2` of SRAMs, 21,208 um\ :sup:`2` in all, 68.6% of its 30,935.8 um\ :sup:`2`
core. At the floorplan the 1.1 netlist with scan flops, taps and SRAMs takes 19,520 um\ :sup:`2`.

The outline stays a rectangle at 1.6:1, wide east-west, with the 1.08 um core margin of 1.0. Rows
are 0.27 um and sites 0.054 um, so a core of exactly 1.6:1, as in 1.0, has 8 sites for each row.
At 1.6:1 a die of 28,549 um\ :sup:`2` is 213.7 x 133.6 um. The largest such core whose die stays
within the target has 488 rows by 3,904 sites, 210.816 x 131.760 um, and 489 rows would give a die
of 28,637 um\ :sup:`2`. 488 rows also split into four FFT bands of 122 whole rows. The die is
212.976 x 133.920 um.

The table compares the outline with 1.0's.

=========================  =====================  =====================  =========
Figure                     1.0                    1.2                    1.2 / 1.0
=========================  =====================  =====================  =========
Core, um                   222.480 x 139.050      210.816 x 131.760
Die, um                    224.640 x 141.210      212.976 x 133.920
Die area, um\ :sup:`2`     31,721.4               28,521.7               89.91%
Core area, um\ :sup:`2`    30,935.8               27,777.1               89.79%
Aspect, die and core       1.591, 1.600           1.590, 1.600
Starting utilization       63.1%                  70.2%
Routed utilization         68.6%                  76.4% at 1.0's cells
=========================  =====================  =====================  =========

If the cells keep 1.0's area, the routed core stands at 76.4%, and the free area of the regions
at 76.6%, against the limit of 80% in every region (DR-9). The margin of 3.4 points is the whole
budget for the difference between regions, so the region shares and the placement must spread
the logic evenly, which 1.0 did not need (56.2% to 72.4%).

9.3 Regions and density
-----------------------

The regions follow the same data flow as in 1.0 (section 7.2). Their shares are set again from
1.0's routed utilization of each region and from the trial placements of the new outline, whose
figures are in the run record of 1.2. Three effects set them.

- The FFT region holds the sliced delay lines (section 7.3), 2,810 um\ :sup:`2` of fixed flops
  at 96% density. With the rest of the region filled like the others, it stands about 4 points
  above the core's average, as in 1.0 (72.4% against 68.6%). A trial without caps routed it at
  79.9%, so its free area is capped below the others'.
- The bin column's logic lies in the 18 um tall gaps between the SRAM stacks, next to their pin
  strips, where the hold buffers of the SRAM inputs land after the tree: it grew by 2.8 points
  from placement to routing in 1.0, and by 4.1 in a trial of the smaller outline. The column takes
  room west of the SRAMs and its free area is capped too.
- The west and east columns hold SRAMs, pins and few cells, and stood at 56% and 61% in 1.0.
  The west column is cut to the input SRAMs, their pin strips and the tap pin registers.

The flow caps a region's fill with a partial placement blockage over its full height
(``region_max_density``): global placement fills the free area under it to at most that share of
the target density, and the blockage is removed before legalization. The FFT region is capped at
0.86 and the bin column at 0.90 of a target density of 0.77 (0.72 in 1.0). A trial at a target of
0.74 with milder caps (0.90 and 0.93) spread more logic into the edge columns but left the bin
column at 76.9% placed, too full for its growth. These first trials ran on an outline of 486
rows by 3,923 sites (28,543.6 um\ :sup:`2`), which the review replaced by the exact 1.6:1 core
(review table, R12-1). The table gives each region's free area and its utilization in 1.0 and in
the trial of these settings on the final outline, placed and routed.

==========  =============  ========  =================  ==========  ==========  ==========
Region      x share        Width um  Free um\ :sup:`2`  1.0 routed  1.2 placed  1.2 routed
==========  =============  ========  =================  ==========  ==========  ==========
West        0 to 4%        8.43      707                56.2%       62.6%       73.9%
FFT bands   4 to 39%       73.79     9,722              72.4%       73.3%       74.5%
Bin column  39 to 48.5%    20.03     1,567              68.2%       75.8%       77.8%
Jones, fit  48.5 to 91.5%  90.65     11,902             67.6%       75.5%       77.1%
East        91.5 to 100%   17.92     1,558              61.3%       74.1%       74.9%
==========  =============  ========  =================  ==========  ==========  ==========

The free area is the region's area clear of SRAMs and keep-outs, as the project's cell check
counts it. The 1.2 figures come from the trial of these settings on this outline, which the flow
then built again as the release layout. A first trial without caps had grown by 1.7 points from
placement to routing in the FFT region, 4.1 in the bin column, 2.7 in the Jones region, 0.8 in
the east column and 8.5 in the west column, which the clock trunk crosses. With the caps the bin
column grew by 2.0 points and the Jones region by 1.6, so every region ends at most 2.2 points
under the limit.

9.4 SRAMs, slices and pins
--------------------------

The SRAMs keep their rules and orientations (section 7.2): input SRAMs flush with the west edge at
the north end of each FFT band, the two bin banks of element k stacked at the middle of band k at
the east end of the bin column, and the result SRAMs flush with the east and north edges. Every
SRAM keeps its 1.08 um keep-out and its 2.16 um pin strip.

- The FFT bands are 32.94 um high (122 rows), against 34.76. An input SRAM takes 11.2 um of its
  band and a bin stack 12.54 um, so each band keeps 18.2 um between its bin stack and its
  neighbours'.
- The slices keep their tiers (section 7.3): the 32-deep line 6 um below the band's north edge,
  the 16- to 1-deep lines 20 um below it, each 43 um or less wide inside an FFT region of 73.8 um.
- The input SRAM read data is registered beside the macro, and the bin SRAM read data by the bank
  read registers beside the bin SRAM pins, as in 1.0, so the SRAM read paths keep their length.
  The write paths from the last FFT stage to the bin SRAMs and from the result capture to the
  result SRAMs shorten with the outline, by about 5%.

The pins keep their sides and order. The shorter edges still hold them at wide pitches.

==============================  =====  ===================  =========  =========
Pins                            Count  Edge span um         1.0 pitch  1.2 pitch
==============================  =====  ===================  =========  =========
Tap set k, west, per band       20     band less its SRAM   1.02       0.93
Band 1 with the stream control  28     band less its SRAM   0.73       0.66
Result stream, east             67     below result SRAMs   1.39       1.28
Register port, north            79     70 to 90% of width   0.56       0.53
Scan, south, per chain          2      0.4 of 1/16 width    2.78       2.64
==============================  =====  ===================  =========  =========

The closest, 0.53 um on the north edge, is eleven M5 tracks of 0.048 um.

9.5 Clock tree
--------------

The tree keeps its shape (section 7.4): the trunk from the southwest corner to the core centre,
an H-tree to 16 taps at the centres of a 4 x 4 grid, now 52.70 x 32.94 um cells, clock gates at
the taps and the tree builder below them. The path to the far corner is 171.3 um of trunk (180.8
in 1.0), 128.5 um of H-tree (52.70, 32.94, 26.35 and 16.47 um; 135.6 in 1.0) and at most 42.8
um below a tap (45.2), 343 um against 362. Insertion delay should fall by a few picoseconds from
1.0's 271 ps at SS, and the tap regions, 11% smaller with 11% more density, keep the leaf trees'
depth, so skew should stay near 1.0's 41 ps. Both stay well inside 380 and 60 ps.

9.6 Power grid and IR drop
--------------------------

The grid keeps its layers, widths and pitches (section 7.5), so it has about 5% fewer and 5%
shorter straps in each direction for the same current: 190 mW at TT in 1.0 over 27,777
um\ :sup:`2` is 6.8 W/mm\ :sup:`2`, against 6.1. Static drop grows about in proportion to the
current each strap carries, from 0.87% on VDD and 1.14% on VSS in 1.0 to about 1.0% and 1.3%,
inside the 3% limit. The SRAMs keep their wider straps and the M8 straps at half pitch.

9.7 Timing
----------

The 1.0 layout met 709 ps at SS with 3.1 ps to spare, on the fit unit's phase CORDIC angle sum,
and its worst paths are local arithmetic of the Jones and fit units rather than long wires. The
smaller outline shortens the long wires (trunk, the Jones unit's spread, the register port's path
to ``jma_regs``) by about 5%, and denser placement lengthens local wires and detours: with a fifth
of a local path in wire, 5% more wire costs about 7 ps at SS, more than 1.0's margin. The budget
is therefore held stage by stage, not estimated. Placed timing at SS with scan flops, clock gates,
OCV and uncertainty must be within a few picoseconds of zero before the tree is built, the
routed flow timing must be met after the ECO stage, and the stages, repair and ECO of 1.0 are
kept. The trials of the smaller outline were 12 to 24 ps short after detailed routing, against
16.9 ps in 1.0, and met the clock after the ECO stage with 0.2 to 0.5 ps in the flow's timing
(1.0 ps in 1.0). Hold buffers need room at the SRAM inputs, which the bin column's cap keeps.

9.8 Spares and scan
-------------------

The 48 spare groups of section 7.7 are shared among the regions by their logic after global
placement, as in 1.0, each at the centroid of the logic in one tile. A group still serves about
400 um\ :sup:`2` of placed logic, now in 579 um\ :sup:`2` of core against 644, so the tiles
shrink by 5% in each direction and every flop should keep a group within the 30 um that the
floorplan check allows (29.2 um at most in 1.0). The west column's tap pin registers spread over
the whole west edge and share its few groups with the FFT region's westmost ones, so the check's
farthest flop is read there. The 16 chains are stitched by location as in 1.0, 15 of 1,404 or 1,405 flops and one of
82 on the register port's clock.

9.9 Checks
----------

The project's own checks run on the 1.2 layout with the layout's folder and settings: floorplan,
pins and macros against the 1.2 outline, slices, cells with the SLVT share and the utilization of
every region, spares, the routed-database gate, the clock tree at every corner, scan shift
through all 16 chains, reset simulations, and equivalence of the routed netlist with the 1.1 RTL
on the folded copy of section 7.4's tap gates. Sign-off runs signoff/pennar_jma_compact.toml,
the locked limits with the 1.1 design file and bench and the goal ``die_area_um2`` at most
28,549.

10 Release 1.3
==============

10.1 Change
-----------

Release 1.3 is a speed grade of release 1.1 for a core clock of 1.6 GHz: 625 ps at SS, 0.63 V,
100 C, with 21 ps of setup uncertainty and 5% OCV. It keeps the function of 1.1, the ID register
value 0x4A4D_0204, the bench, the port clock, the shift mode, the port budgets in picoseconds, and
the 1.0 outline with the same pin sides, order and positions, so that it drops into the place of
1.1 at the top. Its limits are those of 1.0 with the period of ``clk`` in the functional mode set
to 0.625 ns, in signoff/pennar_jma_1600.limits.toml. At 64 cycles per snapshot the sweep takes
25.0 million snapshots per second, against 22.0 million at 709 ps.

The period is the one constraint that differs. The functional SDC reads it from
``JMA_CLK_PERIOD_PS`` where a grade sets it, and keeps 709 ps otherwise. The flow passes the
grade's period from flow/grade.mk, and the grade's sign-off configuration sets the same variable
for its functional mode. The grade's layout runs the same stage scripts as 1.0 with its own
settings in flow/pennar_jma/grade_1600.

10.2 Trial at placement
-----------------------

The 1.1 netlist, unchanged, was placed in the 1.0 outline under the 625 ps constraints with scan
flops, clock gates, OCV and uncertainty, and the 1.0 settings, whose repair uses LVT and RVT cells
only. Placed setup came to -87.3 ps with 2,517 failing endpoints at SS. The table gives them by
class, with the median number of cell stages on each class's paths.

==================================  =========  ========  ======  ==============================================
Class                               Endpoints  Worst ps  Stages  What limits the path
==================================  =========  ========  ======  ==============================================
FFT twiddle multiplier              572        -85.7     14      coefficient fan-out into the Booth selects, tree
FFT butterfly stage                 235        -87.3     17      ripple carry of the rounded butterfly sum
Jones multiplier, Booth and tree    660        -86.3     17      Booth selects and carry-save tree
Jones multiplier, product           53         -78.7     19      final adder into the next operation
DGD CORDIC iteration                284        -75.6     18      two dependent add-subtracts per stage
Square root                         68         -81.3     19      three digit steps per stage
Jones logarithm and scale           26         -65.8     17      leading-one search and table
Jones other                         371        -72.3     16      alignment and sums between the operators
Fit phase CORDIC                    69         -79.0     18      angle sum of the known directions
Unwrap recursion                    7          -78.5     22      ripple carry of the 24-bit accumulated phase
Fit solve multiplier                78         -75.3     17      Booth selects and carry-save tree
Fit solve and moments               36         -73.3     15      accumulators
Summary                             56         -69.4     15      mean and maximum words
Other                               2          -6.9      14      capture sequence count
==================================  =========  ========  ======  ==============================================

Every class misses by 66 to 87 ps, 11 to 14% of the period. The design was pipelined for 709 ps,
so at 625 ps no single class holds the others back: the shortfall is the ratio of the periods
over logic of even depth. The same netlist placed at 709 ps met with +11.2 ps.

10.3 Cures
----------

Each cure was judged by a placement of the whole block, and the run record of 1.3 holds each.

1. Adder structure by synthesis. The 1.1 RTL synthesized at 625 ps placed at -73.0 ps with 2,227
   failing endpoints and 1.4% more cells. Synthesis finds the clock out of reach and relaxes it
   to what its worst paths reach, so its adders stay slow. Asking it to rebuild the hand-written
   adders and chains gave an estimate 7 ps worse, and giving it the SLVT library an estimate
   24 ps worse. None of these is taken.
2. Pipeline stages. Every class would need one: about 30 multipliers with a register inside the
   tree, one iteration per stage in three CORDICs, two digit steps per stage in two square
   roots, a register in each FFT butterfly. A first count gives some 5,000 new registers,
   sliced ones among them, a longer latency in every unit and a new schedule. The unwrap
   recursion can't take one at all.
3. SLVT and sizing. With SLVT cells allowed to the repair at placement, the unchanged 1.1
   netlist placed at +13.4 ps, every class at +13.4 ps or better, the unwrap recursion at
   +23.6 ps. Repair took SLVT cells on every path that it shortened, 35,591 or 30.5% of the
   logic cells, over the 28% limit. A recovery step then gives each SLVT cell, most slack first,
   its LVT twin, and keeps the swap only if every path through the cell keeps 25 ps of slack.
   In the grade's placement it took 17,202 of 35,277 SLVT cells back, to 15.5% of the logic
   cells, and legalization left +8.2 ps.

The grade takes cure 3 and no RTL change. Measured over the logic of a path, the shortfall is
larger than over the period: about 149 ps of each 709 ps cycle is clock to output, setup,
uncertainty and OCV, so the worst classes must lose 15 to 16% of their logic delay. An SLVT
NAND2x1 is 15% faster than its LVT twin at SS, and with a fifth of a path in wire a path of
SLVT cells gains about 12%, so repair also sized cells to reach +13.4 ps. A stage in every class
would cost registers, latency and schedule for the same gain. The clock tree stage repairs with
SLVT cells too and recovers them at 15 ps. On the extracted wires of the ECO stage, every path
under 6 ps takes SLVT cells, and every SLVT cell whose paths all keep 6 ps then goes back to LVT,
which moves no wire. The released layout routed with 11.2% SLVT cells.

The trial shows the cure at placement only. 1.0 lost 28 ps from placement to detailed routing
(+11.2 to -16.9 ps before its ECO stage), more than the recovery margin, so the layout of the
grade is judged stage by stage: the run record gives the setup slack and the SLVT share after
placement, the tree, routing and the ECO stage, and the cell check holds the routed share to
28%. If the routed layout misses 625 ps, the next cures are a larger recovery margin and an
explicit parallel-prefix adder in the unwrap recursion and the FFT butterflies, whose ripple
carries (22 and 12 majority cells) are the deepest single structures of the trial.

10.4 Latency and schedule
-------------------------

The grade lays out the 1.1 netlist, so every latency in cycles, the schedule of section 2 and the
bank interlock stay as in 1.1. From the last analyzed tap beat to the first summary beat an idle
block takes 287 cycles, 179.4 ns at 625 ps against 203.5 ns at 709 ps. Throughput stays 64 cycles
per snapshot, 25.0 million snapshots per second.

10.5 Cells, regions and clock tree
----------------------------------

The synthesized cells are those of 1.1: 107,846 cells, 21,146 of them registers, no new sliced
register. The placed trial with SLVT had 120,058 instances, 631 fewer than the trial on LVT and
RVT cells, since faster cells need fewer buffers, and the region utilizations of the table.
Routing added 2 to 4 points to each region in 1.0, so each region should end below 77%, under
the 80% limit.

==========  ==============  ==================  ==============
Region      1.0 routed      1.3 trial placed    1.3 routed
==========  ==============  ==================  ==============
West        56.2%           52.3%               56.9%
FFT bands   72.4%           70.0%               72.5%
Bin column  68.2%           72.3%               79.2%
Jones, fit  67.6%           64.8%               67.4%
East        61.3%           64.1%               57.7%
==========  ==============  ==================  ==============

The bin column grew 7 points from the trial's placement to the routed layout, where the hold
buffers of the SRAM inputs and the ECO's repair land, and ends 0.8 points under the limit.

The clock tree is that of 1.0: trunk, H-tree and leaf trees, with the same insertion delay,
about 280 ps at SS, and skew near 40 ps, inside 380 and 60 ps. OCV on a 280 ps insertion
delay costs about 14 ps a path less clock reconvergence, as at 709 ps.

10.6 Power and IR drop
----------------------

1.1 takes 190.1 mW at TT with the sustained workload at 709 ps, of which 1.9 mW is leakage.
Dynamic power scales with the clock, by 709/625 = 1.134, to 213.4 mW. An SLVT NAND2x1 leaks
10 times its LVT twin at TT. With about 19,000 SLVT cells after recovery, a sixth of the logic
against 5% in 1.2, leakage should rise to 4 to 6 mW and the grade take about 220 mW. Static drop follows the current: 0.87% on VDD and 1.14% on VSS in 1.0 become
about 1.0% and 1.3%, inside the 3% limit.

10.7 Ports, SRAMs, recursion and synchronizers
----------------------------------------------

- The result stream's outputs have 625 - 355 - 21 = 249 ps from the mean clock arrival for the
  east output registers' clock to output, the output buffer and the wire to the pin. The
  registers stand beside the pins, about 60 ps of clock to output and 40 ps of buffer at SS.
  The tap inputs have 625 - 285 - 21 = 319 ps to their pin registers.
- An SRAM read takes 218 ps of access, 240 ps with the 10% derate of a typical-only view. The
  read data is registered beside the macro, so about 300 ps of the 604 ps are used.
- The unwrap recursion is one adder of the accumulated phase, which no stage can cut. At 625 ps
  it placed at -78.5 ps on LVT and RVT cells, and +23.6 ps with SLVT cells.
- The two-flop synchronizer of the register request in the clk domain (``u_regs.u_xreq_sync``)
  loses 84 ps of resolution time at 625 ps. Its resolution time constant tau was measured by
  transistor-level simulation of the kit's cells at SS, 0.63 V, 100 C (scripts/flop_tau.py): it
  follows the threshold voltage, about 21 ps for the RVT scan flop that synthesis and the scan
  swap give it, 11 ps for the LVT one and 10 ps for the SLVT one. The table gives the MTBF with
  the resolution time left after the first flop's clock to output, the second flop's setup and
  20 ps of reset gate and wire, and the request toggling twice in each back-to-back access of
  about 35 ns, 5.7 x 10\ :sup:`7` times a second, the worst case.

  ==================  =======  ========================  ========================
  Flops               tau      MTBF at 709 ps            MTBF at 625 ps
  ==================  =======  ========================  ========================
  SDFHx1, RVT         21 ps    8 days                    3 hours
  SDFHx1, SLVT        10 ps    10\ :sup:`13` years       10\ :sup:`10` years
  ==================  =======  ========================  ========================

  The grade's layout therefore puts both flops of this synchronizer on SLVT cells after the scan
  swap, and its SLVT recovery leaves them there. The port's synchronizer of the acknowledge has
  about 4.9 ns to resolve at 5 ns and the reset synchronizers see one event per reset, so both
  keep their cells. The RVT flops of releases 1.0 to 1.2 are a weakness of those releases, which
  stay as released.
- The core reset's minimum length follows the handshake (section 5.5): 0.625 + 5 + 5 + 5 + 0.625
  ns, 5 ns more for a metastable first sample and 0.15 ns of port clock uncertainty, 21.4 ns or
  34.2 cycles at 625 ps. The grade's ``rst_n`` must be low for at least 36 clk cycles (22.5 ns),
  where 1.1 needs 32. The testbench applies 32 cycles, which an RTL simulation without
  metastable samples cannot tell apart, so that case stands as a listed gap of the grade's
  verification.

10.8 RTL and released files
---------------------------

The grade changes no unit, so its RTL is the 1.1 RTL and its design file, grade/design.json,
lists the 1.1 sources with the grade's clock. The grade's layout reads the 1.1 synthesized
netlist by path and never synthesizes: the period reaches only the grade's own layout stages,
views and sign-off, and the 1.1 synthesis runs with the variable unset. The hand-off SDC of the
grade is written with 625 ps as its period, so that a top that sets no variable times the grade
at its own clock. Releases 1.0, 1.1 and 1.2 stay as released. Their
synthesized netlists, final DEFs and routed netlists are recorded as hashes in
runs/release_hashes.txt, which continuous integration and the release run compare with what they
build. The change of the functional SDC to read the period leaves each of them unchanged.

10.9 Checks and sign-off
------------------------

The own checks of section 7 run on the grade's layout with its folder and settings, against the
1.0 outline. Sign-off runs signoff/pennar_jma_1600.toml, which includes the grade's limits and
names the grade's design file and the 1.1 bench.

11 Releases 1.1.1, 1.2.1 and 1.3.1
==================================

11.1 Change
-----------

Releases 1.1.1 and 1.2.1 are the routed layouts of 1.1 and 1.2 with three flops of the clk
domain's synchronizers on their SLVT twins: both flops of the register request's synchronizer
(``u_regs.u_xreq_sync``) and the first flop of the core reset's synchronizer (``u_core_reset``).
The kit's flavour twins share size, site, pin shapes and routing obstructions, and differ only in
their threshold implant layers, so each flop is swapped in place on the routed database and no
cell moves and no wire changes. The RTL, the synthesized netlist, the ID register value
0x4A4D_0204 and every function of 1.1 stay as they are, and the limits of
signoff/pennar_jma.limits.toml apply unchanged. 1.2.1 keeps the die goal of 1.2.

Release 1.3.1 is the routed layout of 1.3 with the core reset synchronizer's first flop on its
SLVT twin, swapped in place by the same stage. The register request's two flops are on SLVT in
1.3 already, so the swap takes one flop. The function, the ID value, the grade's period of
625 ps and the limits of signoff/pennar_jma_1600.limits.toml stay as in 1.3.

11.2 MTBF requirement
---------------------

Every synchronizer of the block must have an MTBF of at least 10\ :sup:`6` years at SS, 0.63 V,
100 C, at its clock's period, under the most toggles a second at its input that the interface
allows. A coherent DSP chip carries on the order of a thousand synchronizers across its blocks,
and a chip-level budget of one metastability failure in 1,000 years, shared evenly, gives each
10\ :sup:`6` years.

The MTBF of a two-flop synchronizer is taken as

    MTBF = exp(t\ :sub:`r`/tau) / (T\ :sub:`w` f\ :sub:`c` f\ :sub:`d`)

with tau and T\ :sub:`w` the resolution time constant and capture window of the first flop,
f\ :sub:`c` the clock frequency, f\ :sub:`d` the toggle rate and t\ :sub:`r` the resolution time:
the setup slack at SS of the path from the first flop to the second in the routed layout's
extracted timing, which already counts the first flop's nominal clock to output, the reset gate,
the wire, the second flop's setup, 5% OCV and the clock uncertainty.

The shortest register access that the handshake allows takes 7 reg_clk cycles, 35 ns, and the
request and the acknowledge each toggle twice in it, 5.7 x 10\ :sup:`7` times a second. The
interface gives each reset a minimum length and no rate, and resets come in bursts only in tests.
The table takes a sustained rate of one reset a second, two toggles, as the assumption for the
long-run MTBF of the reset synchronizers, and section 11.7 gives the rate up to which each meets
the requirement.

11.3 Synchronizers
------------------

Tau and T\ :sub:`w` come from transistor-level simulation of the kit's extracted cell netlists at
SS (scripts/flop_tau.py, run ``tau2``, which repeats ``tau1``), the larger of the rising and
falling fits: 21.4 ps and 9.5 ps for the RVT scan flop SDFHx1, 11.1 ps and 8.7 ps for its LVT
twin, 10.2 ps and 6.0 ps for its SLVT twin. The resolution times come from the routed layouts'
timing, one corner a session (make sync-paths, flow/sync_paths.mk), and scripts/sync_mtbf.py
gives the MTBF. The table gives every synchronizer of the block. Release 1.0 has the figures of
1.1, whose ECO moved no synchronizer flop.

=========  ======================  ==========  =======  ========  ============  ==================
Release    Synchronizer            First flop  tau      t_r       Toggles/s     MTBF at SS
=========  ======================  ==========  =======  ========  ============  ==================
1.0, 1.1   request, clk 709 ps     RVT         21.4 ps  525.7 ps  5.7 x 10^7    17 hours
1.1.1      request, clk 709 ps     SLVT        10.2 ps  584.4 ps  5.7 x 10^7    5.0 x 10^11 years
1.2        request, clk 709 ps     RVT         21.4 ps  532.7 ps  5.7 x 10^7    24 hours
1.2.1      request, clk 709 ps     SLVT        10.2 ps  590.8 ps  5.7 x 10^7    9.4 x 10^11 years
1.3        request, clk 625 ps     SLVT        10.2 ps  509.5 ps  5.7 x 10^7    2.9 x 10^8 years
1.3.1      request, clk 625 ps     SLVT        10.2 ps  509.5 ps  5.7 x 10^7    2.9 x 10^8 years
1.0, 1.1   core reset, clk 709 ps  RVT         21.4 ps  368.7 ps  2             36 years
1.1.1      core reset, clk 709 ps  SLVT        10.2 ps  412.9 ps  2             7.1 x 10^11 years
1.2        core reset, clk 709 ps  RVT         21.4 ps  331.1 ps  2             6 years
1.2.1      core reset, clk 709 ps  SLVT        10.2 ps  390.3 ps  2             7.8 x 10^10 years
1.3        core reset, clk 625 ps  RVT         21.4 ps  351.3 ps  2             14 years
1.3.1      core reset, clk 625 ps  SLVT        10.2 ps  409.5 ps  2             4.5 x 10^11 years
all        acknowledge, 5 ns       RVT         21.4 ps  4669 ps   5.7 x 10^7    above 10^80 years
all        port reset, 5 ns        RVT         21.4 ps  4673 ps   2             above 10^80 years
=========  ======================  ==========  =======  ========  ============  ==================

Both flops of each synchronizer are scan flops (SDFHx1, the core reset's second flop SDFHx3 LVT
in 1.1 and SDFHx1 LVT in 1.2). These figures replace the estimate of section 10.7, which took a
hand budget of the resolution time and a smaller window. The core reset's first flop stands
beside ``rst_n`` in the south-west corner and its second flop near the middle of the core, where
it drives the reset tree, so its path carries 180 to 280 ps of wire and repair buffer at SS and
its resolution time is the shortest of the four. On RVT it misses the requirement even at one
reset a second, so it is swapped with the request's flops. The grade 1.3 keeps that flop on RVT,
and its core reset synchronizer meets 10\ :sup:`6` years only below one reset in 20 hours.
Release 1.3.1 swaps it, which gives 4.5 x 10\ :sup:`11` years at one reset a second (make
1.3.1-sync-mtbf).

11.4 Flavour
------------

The swapped flops go to SLVT. Both faster flavours meet the requirement at the measured tau, and
they differ in the margin against an error of tau. The 1.1.1 request meets 10\ :sup:`6` years up
to a tau of 13.2 ps on SLVT, 29% above 10.2 ps, and up to 12.6 ps on LVT, 14% above 11.1 ps,
since the LVT flop's window is larger and its clock to output 15 ps slower. The three SLVT cells
count against the 28% SLVT limit with 3 of about 103,000 logic cells. LVT stays the fallback for
any of the three flops whose hold margin sign-off finds short.

11.5 Paths that the swap changes
--------------------------------

The table gives the flow's timing of each routed database before and after the swap, from the
same make target, in ps. The paths inside the synchronizers and to the second flop's fan-out are
read in the functional mode, the scan hops in shift mode.

=================================================  ========  ========  ========  ========
Path                                               1.1       1.1.1     1.2       1.2.1
=================================================  ========  ========  ========  ========
request, first to second flop, hold at FF          32.1      19.4      35.4      23.1
request, first to second flop, hold at TT          49.8      27.6      53.6      31.8
request, first to second flop, hold at SS          81.6      44.0      86.1      49.1
request, first to second flop, setup at SS (t_r)   525.7     584.4     532.7     590.8
request, second flop's fan-out, setup at SS        106.4     154.0     89.4      140.3
request, scan hop out of the first flop, hold FF   25.1      11.5      22.2      9.3
request, scan hop out of the second flop, hold FF  24.9      10.4      29.6      14.8
core reset, first to second flop, hold at FF       75.1      63.7      91.7      76.1
core reset, first to second flop, hold at SS       166.8     133.2     218.3     169.1
core reset, first to second flop, setup at SS      368.7     412.9     331.1     390.3
core reset, scan hop out of the first flop, FF     21.0      8.9       41.3      24.6
=================================================  ========  ========  ========  ========

No path needs a new cell. The smallest margin after the swap is 8.9 ps, on the scan hop out of
the core reset's first flop in 1.1.1, read with 10 ps of hold uncertainty and 5% OCV. Over every
path of the block, the flow's worst hold after the swap is 8.9 ps in 1.1.1 and 9.3 ps in 1.2.1,
against 11.1 and 10.9 ps before, and sign-off reads every hold path again in both modes at both
corners. The swap shortens clock to output at SS by 44 to 59 ps, which the SS hold rows show, and
no path to the swapped flops' D or SI pins gets shorter. Where sign-off finds a hold path short,
that flop goes to LVT, whose clock to output is 15 ps slower, before any cell is added.

The second table gives the core reset's paths of 1.3 and 1.3.1 at 625 ps from the same target
(``make 1.3.1-sync-paths``). The request's paths do not change.

=================================================  ========  ========
Path                                               1.3       1.3.1
=================================================  ========  ========
core reset, first to second flop, hold at FF       46.2      31.0
core reset, first to second flop, hold at TT       72.7      46.8
core reset, first to second flop, hold at SS       114.8     68.3
core reset, first to second flop, setup at SS      351.3     409.5
core reset, scan hop out of the first flop, FF     31.3      15.3
=================================================  ========  ========

The smallest margin after the swap in 1.3.1 is the scan hop out of the swapped flop, 15.3 ps at
FF. The flow's worst hold over every path is 9.6 ps in both 1.3 and 1.3.1, on a path that the
swap does not touch, and its worst setup 3.4 ps in both.

11.6 Frozen layout and goals
----------------------------

Each release has its own sign-off configuration, signoff/pennar_jma_1_1_1.toml from the 1.1
final DEF, signoff/pennar_jma_1_2_1.toml from the 1.2 final DEF and signoff/pennar_jma_1_3_1.toml
from the 1.3 final DEF. Its [frozen] table keeps ports, placement, clock tree, logic, pins, pin
order and outline, and the wires and vias of M1 to M9 and V1 to V8. Logic allows a swap of like
cells, and placement holds every cell in its place. The goals are no cell added, removed or
moved, exactly three cells resized (one in 1.3.1) and no net rerouted. The base layers are not
kept, since the implant layers of the swapped cells change.

The goals count cells and do not name them, so two own checks name them. The stage script checks
before each swap that the two masters have equal size, site, pin shapes and obstructions apart
from the implant layers, and after it that every instance has its place, orientation and nets.
The swap check compares every component of the final DEF with the start layout's, and passes
only where the named flops (three, or the core reset's first in 1.3.1) are on their SLVT twins
and every other cell has its master, place and orientation, with a fault run that swaps the
acknowledge's first flop as well. The synchronizer check holds all three flops on SLVT in every
release. The GDS is merged from that DEF and the kit's cell layouts, as for every release, and the
GDS comparison (``make 1.1.1-compare-gds``, ``1.2.1-compare-gds``, ``1.3.1-compare-gds``)
compares it with the start layout's GDS cell by cell and layer by layer: only the named instances
may change, each to its SLVT twin under the
same transformation and where the final DEF places the named flop, and each twin may differ from
its RVT cell only on the SLVT implant layer. A copy with one Metal2 rail of the top cell shifted by
9 nm must fail it.

11.7 Tau: assumptions and margin
--------------------------------

Tau was fitted on the kit's extracted cell netlists with ideal ramps of 20 ps, a 1.5 fF load and
the clock held high after the edge, so that the master latch alone resolves. With the clock
falling 75 to 130 ps after the edge (run ``tau3``), the slave latch holds every output that the
master has not resolved by then, and its fit gave 7.5 to 8.9 ps for the SLVT flop, 9.3 to 10.7 ps
for the LVT flop and 17.1 to 17.5 ps for the RVT flop, no more than the master's, so one tau over
the whole resolution time does not flatter the figures. Other process corners, local variation and supply noise were not simulated.
The resolution time is read with 5% OCV and the clock uncertainty, and the request's toggle rate
is the handshake's limit, which a host reaches only with back-to-back accesses without end.

The request of 1.1.1 keeps 10\ :sup:`6` years up to a tau of 13.2 ps (1.2.1: 13.4 ps), 29% above
the measured 10.2 ps. With tau 30% worse, 13.26 ps, the request of 1.1.1 has
9.1 x 10\ :sup:`5` years and that of 1.2.1 1.5 x 10\ :sup:`6` years. The core reset keeps
10\ :sup:`6` years up to 7.1 x 10\ :sup:`5` resets a second in 1.1.1 and 7.8 x 10\ :sup:`4` in
1.2.1 at the measured tau, and above 10\ :sup:`7` years at one reset a second with tau 30% worse.

In 1.3.1 the core reset keeps 10\ :sup:`6` years up to a tau of 15.1 ps, 48% above the measured 10.2
ps, and up to 4.5 x 10\ :sup:`5` resets a second at the measured tau. With tau 30% worse it has 4.3
x 10\ :sup:`7` years at one reset a second. The request of 1.3 and 1.3.1, which the swap does not
change, keeps 10\ :sup:`6` years only up to a tau of 11.5 ps, 13% above the measured 10.2 ps, since
its resolution time at 625 ps is 509.5 ps: with tau 30% worse it has 2.8 x 10\ :sup:`3` years at the
handshake's limit (``scripts/sync_mtbf.py --tau-scale 1.3``).

11.8 Bench
----------

The 1.1 bench's result monitor takes a core reset that drops ``res_valid`` while it holds a beat
under back-pressure as a withdrawn beat, which fails ``+test=resets`` at seed 20. The bench of
1.1.1 and 1.2.1 is a patch on the 1.1 bench, applied by make to a copy: its monitor accepts a
drop of ``res_valid`` only while the core is in reset, and the core reset's length is a setting
of the bench, 32 cycles for 1.1.1 and 1.2.1 and 36 for the grade 1.3. The 1.3 and 1.3.1
configurations take the new bench at 36 cycles, and the layout and views of 1.3 stay as released.

11.9 Releases and sign-off
--------------------------

The supported releases are 1.1.1, 1.2.1 and 1.3.1. The release run rebuilds all seven layouts,
compares every released file with its hash, runs the own checks of every layout and signs off
the three supported configurations one after another. Releases 1.0, 1.1, 1.2 and 1.3 keep the
verdicts of the runs that signed them off. The MTBF is no item of sign-off: the own MTBF check
holds 1.1.1, 1.2.1 and 1.3.1 to the requirement at the measured tau.
