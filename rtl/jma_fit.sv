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
  input  logic [15:0]        in_pdl,
  input  logic [15:0]        in_dgd,
  input  logic [15:0]        in_ld,
  input  logic signed [29:0] in_det_re,
  input  logic signed [29:0] in_det_im,
  input  logic [29:0]        in_frob,
  input  logic [15:0]        in_step,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [5:0]         out_bin,
  output logic [15:0]        out_pdl,
  output logic [15:0]        out_dgd,
  output logic [15:0]        out_phase,
  output logic [15:0]        out_ld,
  output logic signed [23:0] out_unwrap,
  output logic [29:0]        out_frob,
  output logic               fit_valid,
  output logic signed [31:0] fit_c1,
  output logic signed [31:0] fit_c2,
  output logic signed [31:0] fit_n2,
  output logic [15:0]        fit_ld_mean,
  output logic               busy
);

  // Normalization register, CORDIC, then increment and unwrap registers
  localparam int PHASE_LATENCY = 1 + CORDIC_VECTOR_LATENCY;
  localparam int LATENCY       = PHASE_LATENCY + 2;

  // Last bin out to sums_valid, and sums_valid to fit_valid
  localparam int SUMS_LATENCY  = 3;
  localparam int SOLVE_LATENCY = 36;

  // ----------------------------------------------------------------------
  // Pass step
  // ----------------------------------------------------------------------

  logic [15:0] step_q;

  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      step_q <= in_step;
    end
  end

  // ----------------------------------------------------------------------
  // Per-bin delay line
  // ----------------------------------------------------------------------

  logic        valid_q [1:LATENCY];
  logic        first_q [1:LATENCY];
  logic        last_q  [1:LATENCY];
  logic [5:0]  bin_q   [1:LATENCY];
  logic [15:0] pdl_q   [1:LATENCY];
  logic [15:0] dgd_q   [1:LATENCY];
  logic [15:0] ld_q    [1:LATENCY];
  logic [29:0] frob_q  [1:LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LATENCY; k++) begin
        valid_q[k] <= 1'b0;
        first_q[k] <= 1'b0;
        last_q[k] <= 1'b0;
      end
    end else begin
      valid_q[1] <= in_valid;
      first_q[1] <= in_valid & in_first;
      last_q[1] <= in_valid & in_last;
      for (int k = 2; k <= LATENCY; k++) begin
        valid_q[k] <= valid_q[k-1];
        first_q[k] <= first_q[k-1];
        last_q[k] <= last_q[k-1];
      end
    end
  end

  // Every stage stores the complement of the one before, so the inverted
  // output of each flop feeds the next without an inverter. Even stages
  // hold true values.
  always_ff @(posedge clk) begin
    bin_q[1] <= ~in_bin;
    pdl_q[1] <= ~in_pdl;
    dgd_q[1] <= ~in_dgd;
    ld_q[1] <= ~in_ld;
    frob_q[1] <= ~in_frob;
    for (int k = 2; k <= LATENCY; k++) begin
      bin_q[k] <= ~bin_q[k-1];
      pdl_q[k] <= ~pdl_q[k-1];
      dgd_q[k] <= ~dgd_q[k-1];
      ld_q[k] <= ~ld_q[k-1];
      frob_q[k] <= ~frob_q[k-1];
    end
  end

  // ----------------------------------------------------------------------
  // Phase and unwrap
  // ----------------------------------------------------------------------

  logic [15:0] phase;

  jma_fit_phase u_phase (
    .clk    (clk),
    .det_re (in_det_re),
    .det_im (in_det_im),
    .phase  (phase)
  );

  jma_fit_unwrap u_unwrap (
    .clk         (clk),
    .phase_valid (valid_q[PHASE_LATENCY]),
    .phase_first (first_q[PHASE_LATENCY]),
    .phase       (phase),
    .step        (step_q),
    .out_phase   (out_phase),
    .out_unwrap  (out_unwrap)
  );

  localparam logic INVERTED = (LATENCY % 2 == 1);

  assign out_valid = valid_q[LATENCY];
  assign out_first = first_q[LATENCY];
  assign out_last = last_q[LATENCY];
  assign out_bin = bin_q[LATENCY] ^ {6{INVERTED}};
  assign out_pdl = pdl_q[LATENCY] ^ {16{INVERTED}};
  assign out_dgd = dgd_q[LATENCY] ^ {16{INVERTED}};
  assign out_ld = ld_q[LATENCY] ^ {16{INVERTED}};
  assign out_frob = frob_q[LATENCY] ^ {30{INVERTED}};

  // ----------------------------------------------------------------------
  // Moments and solve
  // ----------------------------------------------------------------------

  logic               sums_valid;
  logic signed [27:0] s0;
  logic signed [31:0] s1;
  logic signed [36:0] s2;
  logic [22:0]        p0;
  logic [31:0]        p2;
  logic               moments_busy;
  logic               solve_busy;

  jma_fit_moments u_moments (
    .clk        (clk),
    .rst        (rst),
    .bin_valid  (out_valid),
    .bin_last   (out_last),
    .bin        (out_bin),
    .unwrap     (out_unwrap),
    .ld         (out_ld),
    .sums_valid (sums_valid),
    .s0         (s0),
    .s1         (s1),
    .s2         (s2),
    .p0         (p0),
    .p2         (p2),
    .busy       (moments_busy)
  );

  jma_fit_solve u_solve (
    .clk         (clk),
    .rst         (rst),
    .sums_valid  (sums_valid),
    .s0          (s0),
    .s1          (s1),
    .s2          (s2),
    .p0          (p0),
    .p2          (p2),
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
  // every stage, the moment pipeline and the solve up to fit_valid
  always_comb begin
    busy = in_valid | moments_busy | solve_busy;
    for (int k = 1; k <= LATENCY; k++) begin
      busy = busy | valid_q[k];
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Latency of the bins and of the solve
  assert property (@(posedge clk) disable iff (rst) out_valid |-> $past(in_valid, FIT_LATENCY));
  assert property (@(posedge clk) disable iff (rst) $past(in_valid, FIT_LATENCY) |-> out_valid);
  assert property (@(posedge clk) disable iff (rst) out_valid |-> out_bin == $past(in_bin, FIT_LATENCY));
  assert property (@(posedge clk) disable iff (rst)
                   fit_valid |-> $past(out_valid && out_last, SUMS_LATENCY + SOLVE_LATENCY));
  assert property (@(posedge clk) disable iff (rst)
                   $past(out_valid && out_last, SUMS_LATENCY + SOLVE_LATENCY) |-> fit_valid);

endmodule
