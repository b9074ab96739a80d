// ----------------------------------------------------------------------
// jma_fit.sv   Fit unit: phase, unwrap, moments and fit solve
// ----------------------------------------------------------------------

module jma_fit
  import jma_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [5:0]         in_bin,
  input  logic signed [21:0] in_det_re,
  input  logic signed [21:0] in_det_im,
  input  logic [15:0]        in_ld,
  input  logic [15:0]        in_step,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [5:0]         out_bin,
  output logic [15:0]        out_phase,
  output logic [15:0]        out_ld,
  output logic signed [23:0] out_unwrap,
  output logic               fit_valid,
  output logic signed [31:0] fit_c1,
  output logic signed [31:0] fit_c2,
  output logic signed [31:0] fit_n2,
  output logic [15:0]        fit_ld_mean,
  output logic               busy
);

  // Last bin out to the copy of S0, and that copy to fit_valid
  localparam int SUMS_LATENCY  = 1;
  localparam int SOLVE_LATENCY = 48;

  // ----------------------------------------------------------------------
  // Phase and unwrap
  // ----------------------------------------------------------------------

  logic        phase_valid;
  logic        phase_first;
  logic [15:0] phase_ld;
  logic [15:0] phase;
  logic        phase_busy;
  logic        unwrap_busy;

  jma_fit_phase u_phase (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_ld       (in_ld),
    .in_det_re   (in_det_re),
    .in_det_im   (in_det_im),
    .phase_valid (phase_valid),
    .phase_first (phase_first),
    .phase_ld    (phase_ld),
    .phase       (phase),
    .busy        (phase_busy)
  );

  jma_fit_unwrap u_unwrap (
    .clk         (clk),
    .rst         (rst),
    .phase_valid (phase_valid),
    .phase_first (phase_first),
    .phase_ld    (phase_ld),
    .phase       (phase),
    .step        (in_step),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_bin     (out_bin),
    .out_phase   (out_phase),
    .out_ld      (out_ld),
    .out_unwrap  (out_unwrap),
    .busy        (unwrap_busy)
  );

  // ----------------------------------------------------------------------
  // Moments and solve
  // ----------------------------------------------------------------------

  logic [2:0]         sums_ready;
  logic signed [26:0] s0;
  logic signed [31:0] q1;
  logic signed [35:0] q2;
  logic [21:0]        p0;
  logic [26:0]        l1;
  logic [31:0]        l2;
  logic               moments_busy;
  logic               solve_busy;

  jma_fit_moments u_moments (
    .clk        (clk),
    .rst        (rst),
    .bin_valid  (out_valid),
    .bin_first  (out_first),
    .bin_last   (out_last),
    .unwrap     (out_unwrap),
    .ld         (out_ld),
    .sums_ready (sums_ready),
    .s0         (s0),
    .q1         (q1),
    .q2         (q2),
    .p0         (p0),
    .l1         (l1),
    .l2         (l2),
    .busy       (moments_busy)
  );

  jma_fit_solve u_solve (
    .clk         (clk),
    .rst         (rst),
    .sums_ready  (sums_ready),
    .s0          (s0),
    .q1          (q1),
    .q2          (q2),
    .p0          (p0),
    .l1          (l1),
    .l2          (l2),
    .fit_valid   (fit_valid),
    .fit_c1      (fit_c1),
    .fit_c2      (fit_c2),
    .fit_n2      (fit_n2),
    .fit_ld_mean (fit_ld_mean),
    .busy        (solve_busy)
  );

  // ----------------------------------------------------------------------
  // Activity
  // ----------------------------------------------------------------------

  // The gate of the unit follows busy, so it covers the bin at the input,
  // every stage, the copies of the sums and the solve up to fit_valid
  assign busy = in_valid | phase_busy | unwrap_busy | moments_busy | solve_busy;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // The bin index and last flag are counted from the first bin, and the
  // step is sampled once per pass, so passes must come whole and in order
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid && in_first |-> in_bin == 6'd32);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   in_valid && !in_first |-> $past(in_valid) && in_bin == $past(in_bin) + 6'd1);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid |-> in_last == (in_bin == 6'd31));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid && !in_first |-> in_step == $past(in_step));

  // Latency of the bins and of the solve
  assert property (@(posedge clk) disable iff (rst !== 1'b0) out_valid |-> $past(in_valid, FIT_LATENCY));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $past(in_valid, FIT_LATENCY) |-> out_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) out_valid |-> out_bin == $past(in_bin, FIT_LATENCY));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) out_valid |-> out_last == $past(in_last, FIT_LATENCY));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   fit_valid |-> $past(out_valid && out_last, SUMS_LATENCY + SOLVE_LATENCY));

  // A core reset drops the solve of a pass that ended before it. The reset
  // lasts at least 32 cycles, so one inside the solve shows at one of the
  // two samples.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   $past(out_valid && out_last, SUMS_LATENCY + SOLVE_LATENCY) && !$past(rst, 17)
                   && !$past(rst, 33) |-> fit_valid);

endmodule
