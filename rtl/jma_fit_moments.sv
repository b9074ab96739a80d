// ----------------------------------------------------------------------
// jma_fit_moments.sv   Running sums of unwrapped phase and log-amplitude
// ----------------------------------------------------------------------

module jma_fit_moments (
  input  logic               clk,
  input  logic               rst,
  input  logic               bin_valid,
  input  logic               bin_first,
  input  logic               bin_last,
  input  logic signed [23:0] unwrap,
  input  logic [15:0]        ld,
  output logic [2:0]         sums_ready,
  output logic signed [26:0] s0,
  output logic signed [31:0] q1,
  output logic signed [35:0] q2,
  output logic [21:0]        p0,
  output logic [26:0]        l1,
  output logic [31:0]        l2,
  output logic               busy
);

  // ----------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------

  // Bin -31 restarts each sum, and the second and third sums follow the
  // first one and two cycles behind. The sums run on every cycle, so each
  // is final for exactly one cycle after the last bin, and sums_ready
  // marks that cycle for the first, second and third sums in turn.
  logic [2:0] start_q;
  logic [2:0] last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= '0;
      last_q <= '0;
    end else begin
      start_q <= {start_q[1:0], bin_valid & bin_first};
      last_q <= {last_q[1:0], bin_valid & bin_last};
    end
  end

  // ----------------------------------------------------------------------
  // Sums
  // ----------------------------------------------------------------------

  // Summation by parts: over f = -31..31 the first sums give S0 and P0,
  // the second Q1 = sum (32 - f) u(f), the third sum Q2 = sum
  // (32 - f)(33 - f)/2 u(f), and likewise for log-amplitude. With
  // |u(f)| <= 2^15 (f + 32), S0, Q1 and Q2 fit 27, 32 and 36 bits.
  // Each sum register holds the complement of the sum, so that the
  // inverted output of its flop is the sum itself
  logic signed [26:0] s0_n_q;
  logic signed [31:0] q1_n_q;
  logic signed [35:0] q2_n_q;
  logic [21:0]        p0_n_q;
  logic [26:0]        l1_n_q;
  logic [31:0]        l2_n_q;

  assign s0 = ~s0_n_q;
  assign p0 = ~p0_n_q;
  assign q1 = ~q1_n_q;
  assign l1 = ~l1_n_q;
  assign q2 = ~q2_n_q;
  assign l2 = ~l2_n_q;

  always_ff @(posedge clk) begin
    s0_n_q <= ~((start_q[0] ? 27'sd0 : s0) + 27'(unwrap));
    p0_n_q <= ~((start_q[0] ? 22'd0 : p0) + 22'(ld));
    q1_n_q <= ~((start_q[1] ? 32'sd0 : q1) + 32'(s0));
    l1_n_q <= ~((start_q[1] ? 27'd0 : l1) + 27'(p0));
    q2_n_q <= ~((start_q[2] ? 36'sd0 : q2) + 36'(q1));
    l2_n_q <= ~((start_q[2] ? 32'd0 : l2) + 32'(l1));
  end

  assign sums_ready = last_q;
  assign busy = |last_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Passes of 64 bins, so no restart falls on a cycle in which a sum is final
  assert property (@(posedge clk) disable iff (rst !== 1'b0) |(start_q & last_q) == 1'b0);

endmodule
