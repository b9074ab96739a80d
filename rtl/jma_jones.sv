// ----------------------------------------------------------------------
// jma_jones.sv   Jones unit: determinant, norm, PDL and DGD per bin
// ----------------------------------------------------------------------

module jma_jones
  import jma_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [5:0]         in_bin,
  input  logic               in_first,
  input  logic signed [13:0] a_re,
  input  logic signed [13:0] a_im,
  input  logic signed [13:0] b_re,
  input  logic signed [13:0] b_im,
  input  logic signed [13:0] c_re,
  input  logic signed [13:0] c_im,
  input  logic signed [13:0] d_re,
  input  logic signed [13:0] d_im,
  output logic               out_valid,
  output logic [5:0]         out_bin,
  output logic               out_first,
  output logic               out_last,
  output logic [15:0]        out_pdl,
  output logic [15:0]        out_dgd,
  output logic signed [29:0] out_det_re,
  output logic signed [29:0] out_det_im,
  output logic [15:0]        out_ld,
  output logic [29:0]        out_frob,
  output logic               busy
);

  localparam int LATENCY = JONES_DGD_LATENCY;
  localparam int ALIGN   = JONES_DGD_LATENCY - JONES_DET_LATENCY - JONES_PDL_LATENCY;

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  logic valid_q;
  logic first_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      first_q <= in_valid & in_first;
    end
  end

  // ----------------------------------------------------------------------
  // Determinant, norm and PDL
  // ----------------------------------------------------------------------

  logic signed [29:0] det_re;
  logic signed [29:0] det_im;
  logic [29:0]        frob;

  jma_jones_det u_det (
    .clk    (clk),
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im),
    .c_re   (c_re),
    .c_im   (c_im),
    .d_re   (d_re),
    .d_im   (d_im),
    .det_re (det_re),
    .det_im (det_im),
    .frob   (frob)
  );

  // Determinant and norm wait so that PDL ends with DGD
  logic signed [29:0] det_re_wait_q [ALIGN];
  logic signed [29:0] det_im_wait_q [ALIGN];
  logic [29:0]        frob_wait_q   [ALIGN];

  always_ff @(posedge clk) begin
    det_re_wait_q[0] <= det_re;
    det_im_wait_q[0] <= det_im;
    frob_wait_q[0] <= frob;
    for (int stage = 1; stage < ALIGN; stage++) begin
      det_re_wait_q[stage] <= det_re_wait_q[stage-1];
      det_im_wait_q[stage] <= det_im_wait_q[stage-1];
      frob_wait_q[stage] <= frob_wait_q[stage-1];
    end
  end

  jma_jones_pdl u_pdl (
    .clk        (clk),
    .det_re     (det_re_wait_q[ALIGN-1]),
    .det_im     (det_im_wait_q[ALIGN-1]),
    .frob       (frob_wait_q[ALIGN-1]),
    .pdl        (out_pdl),
    .ld         (out_ld),
    .det_re_out (out_det_re),
    .det_im_out (out_det_im),
    .frob_out   (out_frob)
  );

  // ----------------------------------------------------------------------
  // DGD of the pair (f-1, f)
  // ----------------------------------------------------------------------

  // pair is low for bins -32 and -31, and it comes with the last stage
  logic pair;

  jma_jones_dgd u_dgd (
    .clk       (clk),
    .valid     (in_valid),
    .a_re      (a_re),
    .a_im      (a_im),
    .b_re      (b_re),
    .b_im      (b_im),
    .c_re      (c_re),
    .c_im      (c_im),
    .d_re      (d_re),
    .d_im      (d_im),
    .pair      (pair),
    .dgd       (out_dgd)
  );

  // ----------------------------------------------------------------------
  // Bin control
  // ----------------------------------------------------------------------

  logic valid_pipe_q [LATENCY-1];
  logic first_pipe_q [LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LATENCY - 1; stage++) begin
        valid_pipe_q[stage] <= 1'b0;
        first_pipe_q[stage] <= 1'b0;
      end
    end else begin
      valid_pipe_q[0] <= valid_q;
      first_pipe_q[0] <= first_q;
      for (int stage = 1; stage < LATENCY - 1; stage++) begin
        valid_pipe_q[stage] <= valid_pipe_q[stage-1];
        first_pipe_q[stage] <= first_pipe_q[stage-1];
      end
    end
  end

  // The bin index is counted again at the output instead of riding the
  // pipeline, because bins arrive in pass order f = -32..31.
  logic [5:0] next_bin;
  logic [5:0] bin_q;
  logic       last_q;

  assign next_bin = first_pipe_q[LATENCY-3] ? 6'd32 : bin_q + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_q <= 6'd0;
      last_q <= 1'b0;
    end else begin
      if (valid_pipe_q[LATENCY-3]) begin
        bin_q <= next_bin;
      end
      last_q <= valid_pipe_q[LATENCY-3] & (next_bin == 6'd31);
    end
  end

  assign out_valid = valid_pipe_q[LATENCY-2];
  assign out_first = first_pipe_q[LATENCY-2];
  assign out_bin = bin_q;
  assign out_last = last_q;

  // Bins -32 and -31 have no pair in the pass
  assign pair = next_bin[5:1] != 5'b10000;

  // ----------------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------------

  // The incoming bin is included so that the gated clock is running on
  // the edge that takes it. busy_q holds the OR of the pipeline as it
  // will be in the next cycle, which keeps the wide OR off the gate
  // enable path.
  logic pipe_next;
  logic busy_q;

  always_comb begin
    pipe_next = valid_q;
    for (int stage = 0; stage < LATENCY - 2; stage++) begin
      pipe_next = pipe_next | valid_pipe_q[stage];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= pipe_next;
    end
  end

  assign busy = in_valid | valid_q | busy_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // verilator lint_off TICKCOUNT

  a_latency : assert property (@(posedge clk) disable iff (rst) out_valid |-> $past(in_valid, JONES_LATENCY));
  a_first_latency : assert property (@(posedge clk) disable iff (rst)
                                     out_first |-> $past(in_valid && in_first, JONES_LATENCY));
  a_first_bin : assert property (@(posedge clk) disable iff (rst) in_valid && in_first |-> in_bin == 6'd32);
  a_pass_order : assert property (@(posedge clk) disable iff (rst)
                                  in_valid && !in_first |-> $past(in_valid) && in_bin == 6'($past(in_bin) + 6'd1));

  // verilator lint_on TICKCOUNT

endmodule
