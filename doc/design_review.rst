==========================
pennar-jma design review
==========================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported only faults that
they could show with a failing case. The plan was fixed, and a second review of the fixed plan
found three more cases (R2-1 to R2-3) and one fault in the text of a fix (DR-2a). The table keeps
every finding with its failing case, its severity, the fix or the reason for none, and the
testbench run or run record that covers it. Testbench runs are named by their ``+test`` argument
of tb/jma_tb.sv.

+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| Finding | Severity  | Failing case                         | Fix                                  | Covered by                   |
+=========+===========+======================================+======================================+==============================+
| DR-1    | serious   | A frame was allowed to reuse a bank  | Frames start only with downstream    | +test=workload (FIGURE       |
|         |           | only once the pass reading it had    | room reserved, and the committed     | snapshot_cycles, 64) and     |
|         |           | started. With the planned W of 76,   | pass starts exactly W + 64 cycles    | +test=fifo. The scheduler's  |
|         |           | frame N + 2 then started at 140      | after the last frame start. Frame N  | assertion that no bank is    |
|         |           | instead of 128, and two snapshots    | + 2 starts at 128 and writes one     | written while its pass       |
|         |           | took W + 64 = 140 cycles, 70 each    | cycle after pass N's last read       | reads, in every run.         |
|         |           | against 64.                          | (doc/plan.rst, 2.4).                 |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-2    | serious   | At FFT_PIPES = 3 tap sets p and p +  | Frame j runs on pipeline j mod       | +test=workload with          |
|         |           | 3 shared pipeline 0, which ran two   | FFT_PIPES. The rate is stated as     | +pipes=1, 2 and 3 on the     |
|         |           | frames per snapshot while the others | 256, 128, 96 and 64 cycles for 1 to  | block built at that          |
|         |           | idled, giving 128 cycles.            | 4 pipelines, 96 at 3 being the bank  | FFT_PIPES, outside sign-off, |
|         |           |                                      | limit (doc/plan.rst, 2.6).           | which keeps 4.               |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-2a   | moderate  | The plan's fix for DR-2 said that    | The selects exist wherever FFT_PIPES | The same runs at +pipes=1    |
|         |           | the input and bank selects exist     | is below 4 (doc/plan.rst, 2.2). The  | and 2.                       |
|         |           | only where FFT_PIPES is 3. At 1 and  | scheduler generates them for every   |                              |
|         |           | 2 a pipeline also runs several tap   | value but 4.                         |                              |
|         |           | sets, so a design built to that text |                                      |                              |
|         |           | has no path for them.                |                                      |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-3    | serious   | With xx = yy and the main tap at 16  | The unwrap subtracts the nominal     | +test=directed (main tap at  |
|         |           | the determinant turns by pi per bin. | step s, a register with reset value  | 16, 15 and off centre, with  |
|         |           | With 0.001 rad/bin^2 of dispersion   | 32,768, before wrapping. Only the    | and without dispersion, at   |
|         |           | the raw step into f = 0 wraps by one | linear term changes (doc/plan.rst,   | the reset and the nominal    |
|         |           | turn on 31 steps, and c2 came out    | 4.8).                                | step), +test=midpass (step   |
|         |           | -955 units/bin^2 against +20.9.      |                                      | written mid-pass) and        |
|         |           |                                      |                                      | model/compare_float.py.      |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-4    | moderate  | Fit residuals cannot be formed from  | Residuals left out of the summary,   | The summary layout           |
|         |           | the moment sums. u = 0 and u(0) = 6, | as they were not required. The       | (doc/interface.rst, 4.2) and |
|         |           | u(+-1) = -4, u(+-2) = 1 give the     | linear phase coefficient c1, which   | the bit-exact summary check  |
|         |           | same S0, S1 and S2 but residual sums | S1 gives directly, is reported       | in every run.                |
|         |           | of 0 and 70.                         | instead.                             |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-5    | moderate  | Thresholds were sampled at pass      | Thresholds, the step and the capture | +test=midpass (thresholds    |
|         |           | start but not kept. A write of 1 dB  | decision are sampled at the commit   | and selection written in the |
|         |           | during pass N was sampled by pass N  | and travel in the descriptor.        | middle of passes, each       |
|         |           | + 1 before snapshot N's PDL maximum  |                                      | summary checked against the  |
|         |           | was known, and snapshot N was judged |                                      | values its commit can have   |
|         |           | against 1 dB.                        |                                      | sampled).                    |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-6    | serious   | A core reset during a register       | The host handshake ends in the port  | +test=reset_sweep (core      |
|         |           | access cleared the acknowledge. The  | domain, with a second four-phase     | reset at every cycle offset  |
|         |           | port dropped reg_ack with reg_req    | handshake to the core. reg_ack is a  | of a read and of a write,    |
|         |           | still high, the core served the      | port register that a core reset      | every acknowledge and value  |
|         |           | access again after the reset, and    | cannot clear, and an access cut      | checked) and +test=resets.   |
|         |           | that second acknowledge answered the | before the port saw its acknowledge  |                              |
|         |           | next request, so a later read        | is performed once after the reset.   |                              |
|         |           | returned stale data.                 |                                      |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-7    | serious   | A port reset of 4 cycles did not     | The core abandons a waiting access   | +test=port_reset (port reset |
|         |           | cover a result read waiting up to 64 | when the synchronized request falls, | while a result read waits    |
|         |           | cycles behind a capture. The first   | and no read has a side effect.       | behind a capture burst, then |
|         |           | access after the reset, a threshold  |                                      | a threshold written and read |
|         |           | write, was answered by the old       |                                      | back).                       |
|         |           | read's acknowledge and lost.         |                                      |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-8    | serious   | A free-space check at pass start let | Every snapshot reserves its four     | +test=backpressure           |
|         |           | passes N + 1 and N + 2 start before  | beats at the commit, and credit      | (res_ready low for 1,200,    |
|         |           | summary N arrived, with res_ready    | returns as beats leave the FIFO.     | 400 and 800 cycles,          |
|         |           | low, and an 8-beat FIFO lost         |                                      | tap_ready must hold the      |
|         |           | summaries N + 2 and N + 3.           |                                      | stream) and +test=stalls,    |
|         |           |                                      |                                      | with every summary checked   |
|         |           |                                      |                                      | once and in order.           |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-9    | serious   | 47,000 Jones and fit cells at 0.18   | Region shares by cell area: west 0   | The placement's per-region   |
|         |           | um2 in 37% of a 206 x 129 um core    | to 6%, FFT 6 to 37%, bin column 37   | utilization report, recorded |
|         |           | gave 86%, and 93 to 107% after       | to 45%, Jones and fit 45 to 91%,     | in the trial-netlist run     |
|         |           | growth, while the FFT bands sat at   | east 91 to 100%, small units in the  | record under runs/ and       |
|         |           | 59%.                                 | free height of the macro columns.    | rechecked at the first full  |
|         |           |                                      | Both logic regions start near 68%    | pass.                        |
|         |           |                                      | (doc/plan.rst, 7.2).                 |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-10   | serious   | With res_ready registered at the pin | res_ready drives the output          | +test=fifo (res_ready        |
|         |           | the block learnt a cycle late that a | register's load enable and the FIFO  | toggling every cycle) and    |
|         |           | beat was taken, so a monitor holding | read directly, in about 150 ps of    | +test=stalls (random         |
|         |           | res_ready high took the beat twice,  | the 333 ps left after its input      | res_ready), every beat       |
|         |           | and one holding it low lost it.      | delay.                               | checked exactly once.        |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-11   | serious   | The Jones unit spans about eight of  | Gates sit at the taps, one for each  | The clock tree run record    |
|         |           | the 16 clock taps but had one gate   | tap region that a unit covers, and   | under runs/, with insertion  |
|         |           | below one of them. Its gated net     | ungated logic gets always-enabled    | delay and skew over every    |
|         |           | needed an extra gate and buffer      | gates, so every sink sees the same   | sink, gated ones included,   |
|         |           | level, about 92 ps at SS, against    | depth.                               | at every corner.             |
|         |           | ungated neighbours, beyond 60 ps of  |                                      |                              |
|         |           | skew.                                |                                      |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-12   | serious   | With one snapshot after reset the    | A gate stays enabled while its unit  | The lone snapshots after     |
|         |           | fit gate closed once the pass ended, | holds any work, pipeline drain, the  | reset with which the stream  |
|         |           | froze the solve, and the summary     | solve and a summary not yet in the   | runs begin, each of which    |
|         |           | never left.                          | FIFO included, and during reset.     | must leave its summary, and  |
|         |           |                                      |                                      | the last snapshot of every   |
|         |           |                                      |                                      | burst (+test=directed ends   |
|         |           |                                      |                                      | on one).                     |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-13   | moderate  | One flop-wide column per delay stage | A register group folds into tiers,   | The slice check after        |
|         |           | is 63 columns of SDFHx1, 85 um, in a | the 32-deep line in one and the 16-  | legalization.                |
|         |           | narrower band, before the stage      | to 1-deep lines in the next, each in |                              |
|         |           | registers and multipliers.           | bit order. The slice check works per |                              |
|         |           |                                      | tier.                                |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| DR-14   | moderate, | The block was said to use the whole  | The 3% is the requirement for this   | The IR analysis of the first |
|         | partly    | 3% IR budget, while the DSP top's    | block and stays its limit, since the | full pass, with the feed at  |
|         | taken     | own drop adds to it, about 1 to 2%   | block is one level. The integration  | the M9 straps written in its |
|         |           | at 1.1 W/mm2 of macro power fed from | notes state that the top contacts    | run record.                  |
|         |           | bumps.                               | every M9 strap along its length and  |                              |
|         |           |                                      | adds its own drop. No split is made. |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| R2-1    | serious   | A one-shot capture stayed armed      | The commit that takes the arm clears | +test=registers (four back-  |
|         |           | across its commit, so consecutive    | it. The capture decision and the     | to-back snapshots of the     |
|         |           | snapshots of the armed subcarrier    | buffer travel in the descriptor, and | armed subcarrier, only the   |
|         |           | were all captured, and a later one   | done is set after the last result    | first captured, the previous |
|         |           | overwrote the buffer that the host   | write.                               | buffer intact) and           |
|         |           | was reading.                         |                                      | +test=midpass (arms written  |
|         |           |                                      |                                      | mid-pass).                   |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| R2-2    | serious   | A core reset during a register read  | The core's read-data hold register   | +test=reset_sweep with rst_n |
|         |           | cleared the core's read-data         | is kept out of the core reset, and   | at its 32-cycle minimum, at  |
|         |           | register while the port was still    | rst_n must be low for at least 32    | every cycle offset of a read |
|         |           | synchronizing the acknowledge, so    | clk cycles, derived from the         | and of a write.              |
|         |           | the host got wrong data with a valid | handshake (doc/plan.rst, 5.5).       |                              |
|         |           | acknowledge. 16 clk cycles of rst_n  |                                      |                              |
|         |           | were also too short for the port's   |                                      |                              |
|         |           | dropped request to reach the core,   |                                      |                              |
|         |           | so an acknowledged write could be    |                                      |                              |
|         |           | repeated.                            |                                      |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
| R2-3    | serious   | A 16-beat summary FIFO covers 4 x 64 | A 32-beat FIFO, with the depth       | +test=workload (FIGURE       |
|         |           | = 256 cycles of reservations, less   | derived from the full latency        | snapshot_cycles, 64),        |
|         |           | than the 280 cycles plus Jones and   | (doc/plan.rst, 2.5). The scheduler   | +test=fifo and the           |
|         |           | fit latency from commit to the last  | asserts that the span fits eight     | scheduler's assertion.       |
|         |           | beat out, so it could not sustain 64 | summaries.                           |                              |
|         |           | cycles per snapshot.                 |                                      |                              |
+---------+-----------+--------------------------------------+--------------------------------------+------------------------------+
