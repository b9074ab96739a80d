==========================
pennar-jma design review
==========================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported only faults that
they could show with a failing case. The plan was fixed, and a second review of the fixed plan
found three more cases (R2-1 to R2-3) and one fault in the text of a fix (DR-2a). Two later
findings changed the architecture after the first synthesis and the first placement, and are kept
in the same form (R3-1 and R3-2), as is one difference between the plan and the frozen RTL (R3-3).
Three more rows (R3-4 to R3-6) record control mutants of the sign-off draw that no input
sequence can tell from the design, with the reason for each. The table keeps every finding with its failing case, its
severity, the fix or the reason for none, and the testbench run or run record that covers it.
Testbench runs are named exactly as design.json lists them.

+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| Finding | Severity  | Failing case                           | Fix                                    | Covered by                           |
+=========+===========+========================================+========================================+======================================+
| DR-1    | serious   | A frame was allowed to reuse a bank    | Frames start only with downstream room | ``+test=workload`` (FIGURE           |
|         |           | only once the pass reading it had      | reserved, and the committed pass       | snapshot_cycles, 64) and             |
|         |           | started. With the planned W of 76,     | starts exactly W + 64 cycles after the | ``+test=fifo +seed=2``. The          |
|         |           | frame N + 2 then started at 140        | last frame start. Frame N + 2 starts   | scheduler's assertion that no bank   |
|         |           | instead of 128, and two snapshots took | at 128 and writes one cycle after pass | is written while its pass reads, in  |
|         |           | W + 64 = 140 cycles, 70 each against   | N's last read (doc/plan.rst, 2.4).     | every run.                           |
|         |           | 64.                                    |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-2    | serious   | At FFT_PIPES = 3 tap sets p and p + 3  | Frame j runs on pipeline j mod         | The bench-pipes target of            |
|         |           | shared pipeline 0, which ran two       | FFT_PIPES. The rate is stated as 256,  | tb/bench.mk: ``+test=workload`` with |
|         |           | frames per snapshot while the others   | 128, 96 and 64 cycles for 1 to 4       | +pipes=1, 2 and 3 on the block built |
|         |           | idled, giving 128 cycles.              | pipelines, 96 at 3 being the bank      | at that FFT_PIPES, outside sign-off, |
|         |           |                                        | limit (doc/plan.rst, 2.6).             | which keeps 4.                       |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-2a   | moderate  | The plan's fix for DR-2 said that the  | The selects exist wherever FFT_PIPES   | The same runs at +pipes=1 and 2.     |
|         |           | input and bank selects exist only      | is below 4 (doc/plan.rst, 2.2). The    |                                      |
|         |           | where FFT_PIPES is 3. At 1 and 2 a     | scheduler generates them for every     |                                      |
|         |           | pipeline also runs several tap sets,   | value but 4.                           |                                      |
|         |           | so a design built to that text has no  |                                        |                                      |
|         |           | path for them.                         |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-3    | serious   | With xx = yy and the main tap at 16    | The unwrap subtracts the nominal step  | ``+test=directed +seed=8`` (main tap |
|         |           | the determinant turns by pi per bin.   | s, a register with reset value 32,768, | at 16, 15 and off centre, with and   |
|         |           | With 0.002 rad/bin^2 of dispersion the | before wrapping. Only the linear term  | without dispersion, at the reset and |
|         |           | raw step into f = 0 wraps by one turn  | changes (doc/plan.rst, 4.8).           | the nominal step),                   |
|         |           | on 31 steps, and c2 came out -955      |                                        | ``+test=midpass +seed=6`` (step      |
|         |           | units/bin^2 against +20.9.             |                                        | written mid-pass) and                |
|         |           |                                        |                                        | model/compare_float.py.              |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-4    | moderate  | Fit residuals cannot be formed from    | Residuals left out of the summary, as  | The summary layout                   |
|         |           | the moment sums. u = 0 and u(0) = 6,   | they were not required. The linear     | (doc/interface.rst, 4.2) and the     |
|         |           | u(+-1) = -4, u(+-2) = 1 give the same  | phase coefficient c1, which S1 gives   | bit-exact summary check in every     |
|         |           | S0, S1 and S2 but residual sums of 0   | directly, is reported instead.         | run.                                 |
|         |           | and 70.                                |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-5    | moderate  | Thresholds were sampled at pass start  | Thresholds, the step and the capture   | ``+test=midpass +seed=6``            |
|         |           | but not kept. A write of 1 dB during   | decision are sampled at the commit and | (thresholds and selection written in |
|         |           | pass N was sampled by pass N + 1       | travel in the descriptor.              | the middle of passes, each summary   |
|         |           | before snapshot N's PDL maximum was    |                                        | checked against the values its       |
|         |           | known, and snapshot N was judged       |                                        | commit can have sampled).            |
|         |           | against 1 dB.                          |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-6    | serious   | A core reset during a register access  | The host handshake ends in the port    | ``+test=reset_sweep +seed=10`` (core |
|         |           | cleared the acknowledge. The port      | domain, with a second four-phase       | reset at every cycle offset of a     |
|         |           | dropped reg_ack with reg_req still     | handshake to the core. reg_ack is a    | read and of a write, every           |
|         |           | high, the core served the access again | port register that a core reset cannot | acknowledge and value checked) and   |
|         |           | after the reset, and that second       | clear, and an access cut before the    | ``+test=resets +seed=9``.            |
|         |           | acknowledge answered the next request, | port saw its acknowledge is performed  |                                      |
|         |           | so a later read returned stale data.   | once after the reset.                  |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-7    | serious   | A port reset of 4 cycles did not cover | The core abandons a waiting access     | ``+test=port_reset +seed=11`` (port  |
|         |           | a result read waiting up to 64 cycles  | when the synchronized request falls,   | reset while a result read waits      |
|         |           | behind a capture. The first access     | and no read has a side effect.         | behind a capture burst, then a       |
|         |           | after the reset, a threshold write,    |                                        | threshold written and read back).    |
|         |           | was answered by the old read's         |                                        |                                      |
|         |           | acknowledge and lost.                  |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-8    | serious   | A free-space check at pass start let   | Every snapshot reserves its four beats | ``+test=backpressure +seed=4``       |
|         |           | passes N + 1 and N + 2 start before    | at the commit, and credit returns as   | (res_ready low for 1,500, 300 and    |
|         |           | summary N arrived, with res_ready low, | beats leave the FIFO.                  | 1,000 cycles, tap_ready must hold    |
|         |           | and an 8-beat FIFO lost summaries N +  |                                        | the stream),                         |
|         |           | 2 and N + 3.                           |                                        | ``+test=stalls +seed=1`` and         |
|         |           |                                        |                                        | ``+test=stalls +seed=7``, with every |
|         |           |                                        |                                        | summary checked once and in order.   |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-9    | serious   | 47,000 Jones and fit cells at 0.18 um2 | Region shares by cell area: west 0 to  | The placement script's per-region    |
|         |           | in 37% of a 206 x 129 um core gave     | 6%, FFT 6 to 37%, bin column 37 to     | utilization, recorded in             |
|         |           | 86%, and 93 to 107% after growth,      | 45%, Jones and fit 45 to 91%, east 91  | runs/first_placement.rst and         |
|         |           | while the FFT bands sat at 59%.        | to 100%, small units in the free       | runs/resized_placement.rst, and      |
|         |           |                                        | height of the macro columns. Both      | rechecked at the first full pass.    |
|         |           |                                        | logic regions start near 68%           |                                      |
|         |           |                                        | (doc/plan.rst, 7.2).                   |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-10   | serious   | With res_ready registered at the pin   | res_ready drives the output register's | ``+test=fifo +seed=2`` (res_ready    |
|         |           | the block learnt a cycle late that a   | load enable and the FIFO read          | toggling every cycle),               |
|         |           | beat was taken, so a monitor holding   | directly, in about 150 ps of the 333   | ``+test=stalls +seed=1`` and         |
|         |           | res_ready high took the beat twice,    | ps left after its input delay.         | ``+test=stalls +seed=7`` (random     |
|         |           | and one holding it low lost it.        |                                        | res_ready), every beat checked       |
|         |           |                                        |                                        | exactly once.                        |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-11   | serious   | The Jones unit spans about eight of    | Gates sit at the taps, one for each    | The clock tree run record under      |
|         |           | the 16 clock taps but had one gate     | tap region that a unit covers, and     | runs/, with insertion delay and skew |
|         |           | below one of them. Its gated net       | ungated logic gets always-enabled      | over every sink, gated ones          |
|         |           | needed an extra gate and buffer level, | gates, so every sink sees the same     | included, at every corner.           |
|         |           | about 92 ps at SS, against ungated     | depth.                                 |                                      |
|         |           | neighbours, beyond 60 ps of skew.      |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-12   | serious   | With one snapshot after reset the fit  | A gate stays enabled while its unit    | The lone snapshots after reset with  |
|         |           | gate closed once the pass ended, froze | holds any work, pipeline drain, the    | which the stream runs begin, each of |
|         |           | the solve, and the summary never left. | solve and a summary not yet in the     | which must leave its summary, and    |
|         |           |                                        | FIFO included, and during reset.       | the last snapshot of every burst     |
|         |           |                                        |                                        | (``+test=directed +seed=8`` ends on  |
|         |           |                                        |                                        | one).                                |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-13   | moderate  | One flop-wide column per delay stage   | A register group folds into tiers, the | The slice check after legalization,  |
|         |           | is 63 columns of SDFHx1, 85 um, in a   | 32-deep line in one and the 16- to     | passed in runs/first_placement.rst   |
|         |           | narrower band, before the stage        | 1-deep lines in the next, each in bit  | and runs/resized_placement.rst, with |
|         |           | registers and multipliers.             | order. The slice check works per tier. | its fault run.                       |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| DR-14   | moderate, | The block was said to use the whole 3% | The 3% is the requirement for this     | The IR analysis of the first full    |
|         | partly    | IR budget, while the DSP top's own     | block and stays its limit, since the   | pass, with the feed at the M9 straps |
|         | taken     | drop adds to it, about 1 to 2% at 1.1  | block is one level. The integration    | written in its run record.           |
|         |           | W/mm2 of macro power fed from bumps.   | notes state that the top contacts      |                                      |
|         |           |                                        | every M9 strap along its length and    |                                      |
|         |           |                                        | adds its own drop. No split is made.   |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R2-1    | serious   | A one-shot capture stayed armed across | The commit that takes the arm clears   | ``+test=registers +seed=5`` (four    |
|         |           | its commit, so consecutive snapshots   | it. The capture decision and the       | back-to-back snapshots of the armed  |
|         |           | of the armed subcarrier were all       | buffer travel in the descriptor, and   | subcarrier, only the first captured, |
|         |           | captured, and a later one overwrote    | done is set after the last result      | the previous buffer intact) and      |
|         |           | the buffer that the host was reading.  | write.                                 | ``+test=midpass +seed=6`` (arms      |
|         |           |                                        |                                        | written mid-pass).                   |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R2-2    | serious   | A core reset during a register read    | The core's read-data hold register is  | ``+test=reset_sweep +seed=10`` with  |
|         |           | cleared the core's read-data register  | kept out of the core reset, and rst_n  | rst_n at its 32-cycle minimum, at    |
|         |           | while the port was still synchronizing | must be low for at least 32 clk        | every cycle offset of a read and of  |
|         |           | the acknowledge, so the host got wrong | cycles, derived from the handshake     | a write.                             |
|         |           | data with a valid acknowledge. 16 clk  | (doc/plan.rst, 5.5).                   |                                      |
|         |           | cycles of rst_n were also too short    |                                        |                                      |
|         |           | for the port's dropped request to      |                                        |                                      |
|         |           | reach the core, so an acknowledged     |                                        |                                      |
|         |           | write could be repeated.               |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R2-3    | serious   | A 16-beat summary FIFO covers 4 x 64 = | A 32-beat FIFO, with the depth derived | ``+test=workload`` (FIGURE           |
|         |           | 256 cycles of reservations, less than  | from the full latency (doc/plan.rst,   | snapshot_cycles, 64),                |
|         |           | the 280 cycles plus Jones and fit      | 2.5). The scheduler asserts that the   | ``+test=fifo +seed=2`` and the       |
|         |           | latency from commit to the last beat   | span fits eight summaries.             | scheduler's assertion.               |
|         |           | out, so it could not sustain 64 cycles |                                        |                                      |
|         |           | per snapshot.                          |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R3-1    | serious   | The first synthesis gave 157,373 cells | Each bin enters the Jones arithmetic   | runs/resized_placement.rst (cells by |
|         |           | against the 85,000 planned and the     | as 10-bit mantissas on a common        | unit) and every bench run of         |
|         |           | 110,000 that sign-off of one ASAP7     | exponent, with norm, split, root and   | design.json, each checking its       |
|         |           | level fits on this machine. The Jones  | scale paths of 14, 12, 14 and 15 bits  | summaries bit-exactly against the    |
|         |           | unit alone held 93,704, 63,136 of them | (doc/plan.rst, 4.6 and 4.7). An early  | model. ``+test=registers +seed=5``,  |
|         |           | in the DGD path, against 40,000        | bundle feeds the fit unit and a late   | ``+test=workload`` and               |
|         |           | planned for the whole unit.            | one the summary, and each result SRAM  | ``+test=port_reset +seed=11`` also   |
|         |           |                                        | is written from its own stream, so no  | read capture words back, the first   |
|         |           |                                        | stream is delayed to meet another.     | of full-scale snapshots whose bins   |
|         |           |                                        | Running sums replace the moment        | take exponents above 0.              |
|         |           |                                        | multipliers of the fit unit (4.8). The | model/compare_float.py for the       |
|         |           |                                        | block is now 107,905 cells (7.1).      | accuracy (doc/plan.rst, 4.10).       |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R3-2    | moderate  | The core's register decode and read    | jma_regs copies direction, address and | The crossing paths in the placed     |
|         |           | multiplexer worked on the port's held  | write data into core registers once,   | timing of the resized outline        |
|         |           | address, so the crossing's one-period  | in the cycle after the synchronized    | (runs/resized_placement.rst), the    |
|         |           | bound covered the whole decode. At the | request, and decodes from the copy, so | worst of them into the port's        |
|         |           | first placement the worst crossing     | every crossing path runs from flop to  | reg_rdata[24] with 406 ps of slack   |
|         |           | path ran from xaddr[4] through ten     | flop. The access takes one clk cycle   | and the command copy with 428 ps.    |
|         |           | cells of decode into xrdata[6], 638 of | more, inside the acknowledge bounds of | ``+test=registers +seed=5``,         |
|         |           | the 667 ps allowed, with 28 ps left    | doc/interface.rst, 6.1.                | ``+test=reset_sweep +seed=10`` and   |
|         |           | before the clock tree, routing and     |                                        | ``+test=port_reset +seed=11`` check  |
|         |           | repair.                                |                                        | the acknowledge bounds and every     |
|         |           |                                        |                                        | read value.                          |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R3-3    | minor     | The plan gave the capture writer a     | The writers stay on the free clock,    | The power check of the full sign-off |
|         |           | clock gate of its own, and the frozen  | and section 5.6 of the plan now says   | (runs/third_signoff.rst). The gate   |
|         |           | RTL has none. Both writers hold 150 of | so. A gate enabled on captured bins    | rule of the other units is checked   |
|         |           | 21,146 registers, and their address    | would save at most the clock power of  | by ``make gate-sim``.                |
|         |           | and word registers already load only   | those registers, about 0.1 mW of the   |                                      |
|         |           | on captured bins through their enables.| block's clock power, and would add     |                                      |
|         |           |                                        | gated branches to the tree at the      |                                      |
|         |           |                                        | result SRAMs' taps.                    |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R3-4    | minor     | Mutant 95 of the sign-off draw loads   | None. The mutant changes no port in    | ``make mutant-proofs``: a unit proof |
|         |           | the capture status buffer bit from     | any input sequence that keeps the      | of result capture and jma_regs       |
|         |           | cap_done_buffer in every cycle instead | resets at their minimum lengths        | against the mutant copy, both        |
|         |           | of only with cap_done                  | (doc/plan.rst, 5.5), so no bench run   | streams of every pass 31 cycles      |
|         |           | (rtl/jma_regs.sv, line 237). A port    | can catch it.                          | apart, with free capture and buffer  |
|         |           | read of CAP_STATUS would differ only   |                                        | bits, register accesses and resets   |
|         |           | if cap_done_buffer changed in a cycle  |                                        | (abc pdr, proved in 51 to 82 s).     |
|         |           | without cap_done. It changes only on   |                                        | ``make mutant-proofs-fault`` leaves  |
|         |           | the last write of result SRAM 1        |                                        | the late stream free and requires    |
|         |           | (rtl/jma_result_capture.sv, line 102), |                                        | the counterexample at step 37.       |
|         |           | and cap_done rises in that same cycle, |                                        | ``+test=registers +seed=5`` reads    |
|         |           | because SRAM 0 takes its last word of  |                                        | CAP_STATUS around captures.          |
|         |           | the same pass 31 cycles earlier        |                                        |                                      |
|         |           | (doc/plan.rst, 2.4 and 3). Both        |                                        |                                      |
|         |           | writers take one descriptor, passes    |                                        |                                      |
|         |           | start at least 64 cycles apart, and a  |                                        |                                      |
|         |           | core reset clears both writers and the |                                        |                                      |
|         |           | status.                                |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R3-5    | minor     | Mutants 99 and 110 keep stats_ready_q  | None. The summary is written to accept | ``make mutant-proofs``: a unit proof |
|         |           | of the summary set after the first     | either order, and the order that the   | of each mutant, the summary against  |
|         |           | last bin, or set in every cycle        | mutants mishandle is never produced,   | the copy, fed by passes of 64 bins   |
|         |           | (rtl/jma_summary.sv, line 163). They   | so no bench run can catch them.        | at least 64 cycles apart with the    |
|         |           | differ from the design only if a fit   |                                        | fit result 18 cycles after the last  |
|         |           | result came before the late bundle's   |                                        | bin, summary_start equal outside     |
|         |           | last bin of its own pass. The fit      |                                        | reset (abc pdr, 2 to 5 s each). The  |
|         |           | result comes 18 cycles after that bin  |                                        | same run checks that stats_ready_q   |
|         |           | (doc/plan.rst, 2.4), the next pass's   |                                        | reaches no other register or port.   |
|         |           | last bin at least 64 cycles after it,  |                                        | ``make mutant-proofs-fault`` leaves  |
|         |           | and a core reset of the minimum length |                                        | the fit result free and requires the |
|         |           | clears the Jones and fit pipelines     |                                        | counterexamples at step 2 (110) and  |
|         |           | together, so the summary always starts |                                        | step 67 (99). Every run that checks  |
|         |           | in the fit result's cycle and          |                                        | summaries bit-exactly.               |
|         |           | fit_ready_q never sets.                |                                        |                                      |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+
| R3-6    | minor     | Mutant 101 holds the busy output of    | None at the ports. The mutant costs    | ``make gate-sim`` and its fault run, |
|         |           | FFT pipe 2 at 1, so its clock gate     | only the clock power of one FFT pipe   | which holds this term at 1 in a      |
|         |           | never closes (rtl/jma_fft_pipe.sv,     | while it idles, which ``make           | copy. ``make mutant-proofs``: a unit |
|         |           | line 264). busy reaches only the gate  | gate-sim`` checks on the RTL.          | proof that no start marker, output   |
|         |           | enable, and the pipe's state while     |                                        | or drain is in flight when the gate  |
|         |           | idle reaches a port only through valid |                                        | closes, from reset under the         |
|         |           | bins. Every control register that      |                                        | scheduler's framing (abc pdr, proved |
|         |           | decides a valid bin is idle whenever   |                                        | in 161 to 188 s). ``make             |
|         |           | the gate closes, the position counters |                                        | mutant-proofs-fault`` reads the      |
|         |           | restart with each stage's start        |                                        | drain count 20 cycles early and      |
|         |           | marker, and each stage fills its delay |                                        | requires the counterexample at step  |
|         |           | line from the new frame before its     |                                        | 121. A bounded comparison of two     |
|         |           | first valid output (doc/plan.rst,      |                                        | pipes from different data states,    |
|         |           | 4.2).                                  |                                        | which did not finish (see the        |
|         |           |                                        |                                        | report).                             |
+---------+-----------+----------------------------------------+----------------------------------------+--------------------------------------+

The proofs of R3-4 and R3-5 start both copies from the all-zero state that a reset gives
(doc/plan.rst, 5.4), and the model of R3-5 empties the fit pipeline on every reset, which holds
only for a core reset of the specified minimum length of 32 cycles (doc/plan.rst, 5.5). The fit
unit's phase pipeline clears only its first valid stage on reset, so a reset shorter than about
13 cycles could let a pass's fit result out without its late bins, and mutant 110 would then push
an extra summary. Such a reset is outside the specification and was not simulated. The clock gate
checker of ``make gate-sim`` reads the unit gates' enables inside the design, which the sign-off
command's bench rules do not allow, so it cannot be given to sign-off as an extra bench.

2 Release 1.2 floorplan
=======================

The floorplan of release 1.2 (doc/plan.rst, section 9) was reviewed before the release layout was
built, by a reader who had no part in it and had only the requirements and that section.
The reader worked concrete cases through it and reported the five faults below. The table keeps
each finding with its failing case, its severity, the fix or the reason for none, and the check
or run that covers it.

+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| Finding   | Severity    | Failing case                             | Fix                                      | Covered by                             |
+===========+=============+==========================================+==========================================+========================================+
| R12-1     | serious     | The plan's outline is 1.614:1 on the     | The outline is now 488 rows by 3,904     | ``make compact-checks-placed`` and     |
|           |             | core and 1.604:1 on the die, where 1.0   | sites, a core of exactly 1.6:1 and a die | ``make compact-checks-routed``:        |
|           |             | set the core at exactly 1.600:1. The     | of 28,521.7 um2, the largest such core   | outline, aspect within 1%, core as set |
|           |             | width (3,923 sites) is the widest die    | within the target, with bands of 122     | and die area. Sign-off goal            |
|           |             | under 28,549 um2 at 486 rows, so the     | whole rows (doc/plan.rst, 9.2). A trial  | ``die_area_um2``.                      |
|           |             | area target and not the aspect sets it.  | at the same region shares and caps       |                                        |
|           |             | A core of 488 rows by 3,904 sites is     | routed within 2.2 points of the limit in |                                        |
|           |             | exactly 1.6:1 at 28,521.7 um2.           | every region and met the clock in the    |                                        |
|           |             |                                          | flow's timing, as on the first outline.  |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R12-2     | serious     | The plan said that 1.2 keeps every limit | The plan says that the outline is the    | signoff/pennar_jma_compact.toml with   |
|           |             | of the specification, but the 1.0        | one target that 1.2 replaces             | the locked limits unchanged. The       |
|           |             | outline was sized for 63% starting       | (doc/plan.rst, 9.1). The locked limits   | floorplan check's starting utilization |
|           |             | utilization at RTL freeze and 1.2 starts | bound the die at 31,721.5 um2 and hold   | (70%) and core size.                   |
|           |             | at 70.2% in a smaller die. A sign-off    | no starting utilization. The 1.2         |                                        |
|           |             | that held the 1.0 outline would fail,    | configuration keeps them and adds its    |                                        |
|           |             | and one that dropped it would relax a    | own goal of 28,549 um2. The floorplan    |                                        |
|           |             | target without saying so.                | check reads the starting utilization and |                                        |
|           |             |                                          | the outline from the layout's settings.  |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R12-3     | moderate    | The bin column's expected 77 to 78% used | The plan gives each region's growth from | The cell check of every region on the  |
|           |             | 1.0's growth of 2.8 points from          | placement to routing in the first trial, | routed DEF in ``make                   |
|           |             | placement to routing, while the trial of | and the placed and routed figures of the | compact-checks-routed``, with its      |
|           |             | the new outline grew 4.1 points there,   | trial at the final settings. With the    | fault run. The run record of 1.2.      |
|           |             | which gives up to 79.3%.                 | cap the bin column stood at 75.8% placed |                                        |
|           |             |                                          | and 77.8% routed (doc/plan.rst, 9.3).    |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R12-4     | moderate    | The plan gave no timing budget for 1.0's | The plan states the worst path class and | The flow's placed and routed timing    |
|           |             | margin of 3.1 ps. The worst paths are    | holds the budget by stage: placed timing | summaries, and the 1.2 sign-off's      |
|           |             | local, gain nothing from the smaller     | at SS within a few picoseconds of zero   | setup slack at SS against 1.0's.       |
|           |             | outline, and sit in regions that fill    | before the tree, flow timing met after   |                                        |
|           |             | from 68% to about 78%. 5% more wire on a | the ECO stage (doc/plan.rst, 9.7).       |                                        |
|           |             | path that is a fifth wire costs about 7  |                                          |                                        |
|           |             | ps at SS.                                |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R12-5     | minor       | The plan said that a spare group serves  | Corrected (doc/plan.rst, 9.8). The       | The spare reach in the floorplan check |
|           |             | 360 um2. It serves the same 400 um2 of   | farthest flop from a group is read from  | of ``make compact-checks-placed`` and  |
|           |             | logic as in 1.0, in 579 um2 of core, and | the floorplan check.                     | ``make compact-checks-routed`` (every  |
|           |             | the west column's tap registers spread   |                                          | flop within 30 um).                    |
|           |             | over the whole edge with few groups near |                                          |                                        |
|           |             | them.                                    |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+

3 Release 1.3 speed grade
=========================

The plan of the 1.6 GHz grade (doc/plan.rst, section 10) was reviewed before the grade's layout
was built, by a reader who had no part in it and had only the requirements and that section.
The reader worked the failing classes, the unwrap recursion, the SRAM reads, the port paths, the
schedule, the synchronizers, the released netlists and the power figures through it and reported
the five faults below. The table keeps each finding with its failing case, its severity, the fix
and the check or run that covers it.

+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| Finding   | Severity    | Failing case                             | Fix                                      | Covered by                             |
+===========+=============+==========================================+==========================================+========================================+
| R13-1     | serious     | The SLVT cure was shown at placement     | The plan gives the shortfall over the    | The run record of 1.3: slack and SLVT  |
|           |             | only. Over the logic of a path, with 149 | logic, judges the layout stage by stage  | share after every stage. The cell      |
|           |             | ps of each cycle fixed, the worst        | with the SLVT share, and names the next  | check's SLVT share on the routed DEF   |
|           |             | classes must lose 15 to 16%, and SLVT    | cures if routing misses (doc/plan.rst,   | (``make grade-checks-routed``, with    |
|           |             | gives about 12% on a path that is a      | 10.3). The tree stage recovers SLVT      | its fault run). Sign-off of 1.3.       |
|           |             | fifth wire. 1.0 lost 28 ps from          | cells at 15 ps as well.                  |                                        |
|           |             | placement to detailed routing, more than |                                          |                                        |
|           |             | the 25 ps recovery margin, and the ECO   |                                          |                                        |
|           |             | stage's swaps have no cap.               |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R13-2     | serious     | The core reset minimum of 32 cycles      | The grade's ``rst_n`` must be low for at | The interface text (section 7) and     |
|           |             | (section 5.5) is 20.0 ns at 625 ps,      | least 36 cycles, 22.5 ns (doc/plan.rst,  | plan 10.7. The testbench applies 32    |
|           |             | against the 21.4 ns that the handshake   | 10.7, and the interface text).           | cycles and an RTL simulation has no    |
|           |             | needs with a metastable first sample: an |                                          | metastable sample, so the case is a    |
|           |             | access acknowledged just before the      |                                          | listed gap of the grade's              |
|           |             | reset would be performed twice.          |                                          | verification.                          |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R13-3     | moderate    | The plan did not say which steps see the | The grade reads the 1.1 netlist by path  | ``make release-hashes`` with its fault |
|           |             | period. Passed to synthesis, the grade   | and never synthesizes; the period and    | run in continuous integration and the  |
|           |             | would carry the rejected 625 ps netlist  | the SLVT libraries reach only its own    | release run. The view SDC's period     |
|           |             | (109,400 cells); passed down to the 1.1  | layout stages, views and sign-off, and   | check in ``make grade-views``.         |
|           |             | synthesis, it would move the released    | both syntheses run with them unset. The  |                                        |
|           |             | netlist; and a hand-off SDC that reads a | grade's hand-off and view SDC carry 625  |                                        |
|           |             | variable would time the grade at 709 ps  | ps as their own period                   |                                        |
|           |             | at a top that sets none.                 | (doc/plan.rst, 10.8).                    |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R13-4     | moderate    | The MTBF argument was relative and       | Tau was measured at SS on the kit's      | scripts/flop_tau.py and the run record |
|           |             | rested on an assumed tau, and left out   | cells: 21 ps for the RVT scan flop that  | of 1.3. The synchronizer check of make |
|           |             | the 1/f factor. At a tau of 15 ps the    | the request synchronizer had, 10 ps for  | grade-checks, with its fault run, on   |
|           |             | MTBF at 625 ps would be about 3 years.   | its SLVT twin. The grade puts both flops | the routed DEF.                        |
|           |             |                                          | on SLVT cells, for an MTBF of 10^10      |                                        |
|           |             |                                          | years at 625 ps against 3 hours          |                                        |
|           |             |                                          | (doc/plan.rst, 10.7). The RVT flops of   |                                        |
|           |             |                                          | 1.0 to 1.2 (8 days) stay listed.         |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R13-5     | minor       | The power estimate scaled nothing for    | The plan scales leakage from the SLVT    | Sign-off's power and IR figures of     |
|           |             | SLVT leakage on a base that 1.1 does not | cells after recovery, at 10 times an LVT | 1.3.                                   |
|           |             | have, and kept the SRAM figures at 709   | cell's (doc/plan.rst, 10.6). The SRAM    |                                        |
|           |             | ps.                                      | figures are the specification's and stay |                                        |
|           |             |                                          | as locked.                               |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+

4 Releases 1.1.1 and 1.2.1
==========================

The plan of the synchronizer releases (doc/plan.rst, section 11) was reviewed before their
sign-off runs, by a reader who had no part in it and had only the requirements, the interface
specification, the reset behaviour of plan section 5 and that section. The reader worked an
access after each reset, a request in the first flop's setup window, the scan hops at FF, the
frozen table, tau 30% worse and the window doubled, the reset rate and the flavour choice through
it and reported the eight faults below. The table keeps each finding with its failing case, its
severity, the fix and the check or run that covers it.

+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| Finding   | Severity    | Failing case                             | Fix                                      | Covered by                             |
+===========+=============+==========================================+==========================================+========================================+
| R14-1     | serious     | SDFH is a positive-edge flop: its master | The tau bench takes an early falling     | scripts/flop_tau.py --clock-fall-ps,   |
|           |             | latch resolves alone only until the      | clock edge, so that the slave latch      | run tau3.                              |
|           |             | falling edge, 354.5 ps after the rising  | resolves the tail (run tau3). Its tau is |                                        |
|           |             | one at 709 ps. About 245 ps of the 1.1.1 | 7.5 to 8.9 ps on the SLVT flop, 9.3 to   |                                        |
|           |             | request's 584.4 ps of resolution time    | 10.7 ps on the LVT flop and 17.1 to 17.5 |                                        |
|           |             | fall to the slave latch, whose tau was   | ps on the RVT flop, no more than the     |                                        |
|           |             | not measured, and the master's time      | master's, so one tau over the whole      |                                        |
|           |             | alone gives about 30 years.              | resolution time stands (doc/plan.rst,    |                                        |
|           |             |                                          | 11.7).                                   |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R14-2     | serious     | The section added an interface rule of   | The interface keeps no rate. One reset a | doc/plan.rst 11.2 and 11.7,            |
|           |             | at most one reset a second. The          | second is the assumption of the long-run | scripts/sync_mtbf.py.                  |
|           |             | requirements and plan section 5.5 ask    | MTBF, and the plan gives the rate up to  |                                        |
|           |             | for resets at minimum length in each     | which each release meets the             |                                        |
|           |             | cycle of a transfer, about 100 resets in | requirement: 7.1 x 10^5 resets a second  |                                        |
|           |             | 10 us of the reset sweep, so the bench   | in 1.1.1 and 7.8 x 10^4 in 1.2.1 (11.2,  |                                        |
|           |             | would drive what the interface forbids.  | 11.7).                                   |                                        |
|           |             | The port reset needs no rate at all.     |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R14-3     | serious     | 1.3 keeps the core reset synchronizer's  | The figure stands as an open item of 1.3 | The synchronizer table of 1.3. Release |
|           |             | first flop on RVT: 14 years at one reset | in the plan (11.3), the README and the   | 1.3.1 takes the swap (section 5, make  |
|           |             | a second, below the requirement, while   | integration notes, with its fix: the     | 1.3.1-sync-mtbf).                      |
|           |             | 1.3 is supported and passes sign-off,    | same in-place swap in a later release of |                                        |
|           |             | which does not judge MTBF.               | the grade. The layout of 1.3 does not    |                                        |
|           |             |                                          | change in these releases.                |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R14-4     | moderate    | The margin against an error of tau was   | The word is gone. Section 11.7 gives the | doc/plan.rst 11.7,                     |
|           |             | called wide, but it is 29%: with tau 30% | tau up to which each synchronizer meets  | scripts/sync_mtbf.py --tau-scale.      |
|           |             | worse (13.26 ps) the 1.1.1 request has   | the requirement and states what was not  |                                        |
|           |             | 9.1 x 10^5 years. Corners, local         | simulated.                               |                                        |
|           |             | variation and supply noise were not      |                                          |                                        |
|           |             | simulated.                               |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R14-5     | moderate    | The hold figures were the flow's         | The table adds SS hold and the flow's    | Sign-off runs of 1.1.1 and 1.2.1       |
|           |             | reading, without SS hold, and the        | worst hold over every path after the     | (slack and corners), make 1.1.1-sync-  |
|           |             | smallest margin after the swap, 8.9 ps,  | swap (8.9 and 9.3 ps). Sign-off's hold   | paths and 1.2.1-sync-paths.            |
|           |             | is below the 12.1 ps that the swap took. | over every path in both modes at both    |                                        |
|           |             | A hold buffer lies outside the goals,    | corners decides, and LVT for the         |                                        |
|           |             | and no fallback was named.               | affected flop is the fallback before any |                                        |
|           |             |                                          | cell is added (11.5).                    |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R14-6     | moderate    | The goals count three resized cells      | An own check compares every component of | make 1.1.1-check-synchronizers and     |
|           |             | without naming them: a swap of the       | the final DEF with the start layout's    | 1.2.1-check-synchronizers.             |
|           |             | acknowledge's pair and the reset flop    | and passes only the three named flops on |                                        |
|           |             | would pass with the request still on     | their SLVT twins, with every other       |                                        |
|           |             | RVT. With the base layers free, a change | master, place and orientation unchanged. |                                        |
|           |             | of another cell's layout would go        | Its fault run swaps the acknowledge's    |                                        |
|           |             | unnoticed.                               | first flop too. No comparison of the two |                                        |
|           |             |                                          | GDS files is made, which stays listed.   |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R14-7     | moderate    | Users of 1.0 to 1.2 were not told that   | The integration notes get an erratum     | doc/integration.rst, erratum section,  |
|           |             | the request synchronizer has an MTBF of  | section on 1.0 to 1.2 with the figures   | and doc/interface.rst.                 |
|           |             | 17 to 24 hours at the handshake's limit, | and the drop-in replacement. The         |                                        |
|           |             | that no firmware workaround exists, and  | interface text names 1.1.1 and 1.2.1 and |                                        |
|           |             | that the ID register does not change.    | says why firmware cannot tell them from  |                                        |
|           |             | 1.0 was missing from the table.          | 1.1 and 1.2. The table covers 1.0.       |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R14-8     | minor       | 30% above 10.2 ps is 13.26 ps, and 13.3  | Section 11.7 gives 13.26 ps.             | doc/plan.rst 11.7.                     |
|           |             | ps would give 8.0 x 10^5 years, not 9.1  |                                          |                                        |
|           |             | x 10^5.                                  |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+

5 Release 1.3.1
===============

The plan of release 1.3.1 (doc/plan.rst, section 11) was reviewed after its flavour ECO, its own
checks and its first sign-off run, by a reader who had no part in it and had the requirements,
the plan, the review above, the configuration, the make files and the logs of those runs. The
reader worked the swapped flop's hold and scan hops at FF, the frozen table and goals against a
wrong swap, the fault runs of the three own checks, the figures of the documents against the
logs, the request's margin against an error of tau at 625 ps, the integration notes and a clean
checkout through continuous integration and the release run. The swap, its timing and MTBF
figures, the views and the make wiring were found right, and the eight faults below were
reported.

+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| Finding   | Severity    | Failing case                             | Fix                                      | Covered by                             |
+===========+=============+==========================================+==========================================+========================================+
| R15-1     | serious     | The Makefile named 1.3.1 among the       | 1.3.1 is named supported only on a       | Release run rel9, make release in a    |
|           |             | supported configurations, in place of    | sign-off run at the release bars and a   | clean clone: eighteen hashes equal,    |
|           |             | 1.3, while its first sign-off run was    | clean build of its final DEF and routed  | 1.3.1 SIGNOFF PASS at the release bars |
|           |             | still running, and its released files'   | netlist to the recorded hashes.          | (runs/release_1_3_1.rst).              |
|           |             | hashes came from an incremental build on |                                          |                                        |
|           |             | one machine. 1.1.1 and 1.2.1 joined the  |                                          |                                        |
|           |             | hashes only after a clean build matched  |                                          |                                        |
|           |             | them.                                    |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R15-2     | moderate    | At the commit of the first sign-off run  | The documents name 1.3.1 (plan 11,       | The documents.                         |
|           |             | the plan (11.9), the interface and the   | interface 1, 6.5 and 7, integration 2,   |                                        |
|           |             | integration notes still named 1.3 as the | 6, 12 to 14).                            |                                        |
|           |             | supported grade, and the integration     |                                          |                                        |
|           |             | notes had no 1.3.1.                      |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R15-3     | moderate    | The README named 1.3 as supported and    | README, make help and the release recipe | README, make help.                     |
|           |             | listed the swap as not made, make help   | name 1.3.1. R14-3 is closed by release   |                                        |
|           |             | named 1.3 for sign-off, and R14-3 was    | 1.3.1.                                   |                                        |
|           |             | covered by the README's open item alone. |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R15-4     | moderate    | The request synchronizer of 1.3, which   | Stated in plan 11.7, the integration     | doc/plan.rst 11.7,                     |
|           |             | 1.3.1 keeps, meets 10^6 years only up to | notes (section 14, with the access rate  | scripts/sync_mtbf.py --tau-scale, the  |
|           |             | a tau of 11.5 ps, 13% above the measured | of 8.0 x 10^4 a second that keeps 10^6   | README's open list.                    |
|           |             | 10.2 ps. With tau 20% worse it has 6.9 x | years at tau 30% worse) and the README's |                                        |
|           |             | 10^4 years and with tau 30% worse 2.8 x  | open list. A third synchronizer stage or |                                        |
|           |             | 10^3 years. The SLVT choice of 11.4      | a measurement of tau over corners and    |                                        |
|           |             | rested on a margin of 29% at 709 ps, and | local variation would close it. Neither  |                                        |
|           |             | no flavour swap can widen it, since both | is made.                                 |                                        |
|           |             | flops are SLVT.                          |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R15-5     | minor       | The integration notes' checklist for the | Section 12 names views/1.3.1, section 6  | doc/integration.rst.                   |
|           |             | grade (section 12) named views/1.3,      | gives 36 cycles for 1.3 and 1.3.1, and   |                                        |
|           |             | section 6 gave 32 core reset cycles      | section 14 gives the reset rate up to    |                                        |
|           |             | without the grade's 36, and no reset     | which 1.3.1 keeps 10^6 years (4.5 x 10^5 |                                        |
|           |             | rate was given for the grade's core      | a second).                               |                                        |
|           |             | reset synchronizer.                      |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R15-6     | minor       | The synchronizer check's fault run of    | Each release names the flop of its fault | make 1.3.1-check-synchronizers.        |
|           |             | every release put the request's first    | run (1.3.1: u_core_reset.meta_q), and    |                                        |
|           |             | flop back on RVT, a flop that 1.3.1 does | the run first checks that the faulty DEF |                                        |
|           |             | not swap, so no run showed the check     | differs from the final one.              |                                        |
|           |             | failing on 1.3.1's own flop left on RVT. |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R15-7     | minor       | Continuous integration ran the lock,     | CI runs those items on the 1.3.1         | make ci-grade.                         |
|           |             | design and bench items of the 1.3        | configuration, whose design and bench    |                                        |
|           |             | configuration only, so a fault in the    | are the grade's.                         |                                        |
|           |             | 1.3.1 configuration would first show in  |                                          |                                        |
|           |             | a release run.                           |                                          |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
| R15-8     | minor       | The floorplan stage ran again in the     | Traced: the folder holds the start       | make 1.3.1-checks (no stage, GDS or    |
|           |             | 1.3.1 folder while its views were        | layout's floorplan DEF without its       | view rebuilt) and release run rel9 (no |
|           |             | released, and the GDS and views were     | stamps, and make walked the final DEF's  | synthesis or floorplan log in the      |
|           |             | built twice, as the README's open item   | prerequisites even with -o on it. The    | three flavour ECO folders).            |
|           |             | on incremental builds describes.         | folder's make now leaves the stage rules |                                        |
|           |             |                                          | out (FLOW_FROZEN), and nothing is        |                                        |
|           |             |                                          | rebuilt there.                           |                                        |
+-----------+-------------+------------------------------------------+------------------------------------------+----------------------------------------+
