// ----------------------------------------------------------------------
// jma_fft_bf2i.sv   Radix-2^2 first butterfly with delay feedback
// ----------------------------------------------------------------------

module jma_fft_bf2i #(
  parameter int LOG_DEPTH = 5,
  parameter int IN_BITS   = 10,
  parameter int OUT_BITS  = 11,
  parameter bit SCALED    = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_start,
  input  logic signed [IN_BITS-1:0]  in_re,
  input  logic signed [IN_BITS-1:0]  in_im,
  output logic                       out_start,
  output logic signed [OUT_BITS-1:0] out_re,
  output logic signed [OUT_BITS-1:0] out_im
);

  localparam int DEPTH = 1 << LOG_DEPTH;

  // Entry k of the delay line holds its sample complemented k times
  localparam bit HEAD_INVERTED = (DEPTH % 2) == 0;

  localparam logic signed [OUT_BITS:0] ROUND = SCALED ? 1 : 0;

  // ----------------------------------------------------------------------
  // Frame position
  // ----------------------------------------------------------------------

  // in_start comes one cycle ahead of sample 0, so position_q always
  // holds the position of the sample now at in_re and in_im.
  logic [LOG_DEPTH:0] position_q;
  logic [LOG_DEPTH:0] next_position;
  logic [DEPTH:0]     start_q;
  logic               combine;

  assign next_position = in_start ? '0 : position_q + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
      start_q <= '0;
    end else begin
      position_q <= next_position;
      start_q <= {start_q[DEPTH-1:0], in_start};
    end
  end

  assign combine = position_q[LOG_DEPTH];
  assign out_start = start_q[DEPTH];

  // ----------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------

  logic signed [OUT_BITS-1:0] delay_re_q [DEPTH];
  logic signed [OUT_BITS-1:0] delay_im_q [DEPTH];
  logic signed [OUT_BITS-1:0] head_re;
  logic signed [OUT_BITS-1:0] head_im;
  logic signed [OUT_BITS-1:0] extended_re;
  logic signed [OUT_BITS-1:0] extended_im;
  logic signed [OUT_BITS:0]   wide_sum_re;
  logic signed [OUT_BITS:0]   wide_sum_im;
  logic signed [OUT_BITS:0]   wide_diff_re;
  logic signed [OUT_BITS:0]   wide_diff_im;
  logic signed [OUT_BITS-1:0] sum_re;
  logic signed [OUT_BITS-1:0] sum_im;
  logic signed [OUT_BITS-1:0] diff_re;
  logic signed [OUT_BITS-1:0] diff_im;

  assign head_re = HEAD_INVERTED ? ~delay_re_q[DEPTH-1] : delay_re_q[DEPTH-1];
  assign head_im = HEAD_INVERTED ? ~delay_im_q[DEPTH-1] : delay_im_q[DEPTH-1];
  assign extended_re = OUT_BITS'(in_re);
  assign extended_im = OUT_BITS'(in_im);

  assign wide_sum_re = head_re + extended_re + ROUND;
  assign wide_sum_im = head_im + extended_im + ROUND;
  assign wide_diff_re = head_re - extended_re + ROUND;
  assign wide_diff_im = head_im - extended_im + ROUND;

  // Scaled stages halve with round half up, (v + 1) >>> 1
  if (SCALED) begin : g_scaled
    assign sum_re = wide_sum_re[OUT_BITS:1];
    assign sum_im = wide_sum_im[OUT_BITS:1];
    assign diff_re = wide_diff_re[OUT_BITS:1];
    assign diff_im = wide_diff_im[OUT_BITS:1];
  end else begin : g_full
    assign sum_re = wide_sum_re[OUT_BITS-1:0];
    assign sum_im = wide_sum_im[OUT_BITS-1:0];
    assign diff_re = wide_diff_re[OUT_BITS-1:0];
    assign diff_im = wide_diff_im[OUT_BITS-1:0];
  end

  // ----------------------------------------------------------------------
  // Delay line and stage register
  // ----------------------------------------------------------------------

  // The first half of each block fills the line. The second half sends
  // the sums on and pushes the differences, which leave during the first
  // half of the next block.
  logic signed [OUT_BITS-1:0] out_re_q;
  logic signed [OUT_BITS-1:0] out_im_q;

  // The kit's flops have only a QN output. Every entry stores the
  // complement of the one before, so each QN drives the next D without
  // an inverter.
  always_ff @(posedge clk) begin
    delay_re_q[0] <= combine ? diff_re : extended_re;
    delay_im_q[0] <= combine ? diff_im : extended_im;
    for (int stage = 1; stage < DEPTH; stage++) begin
      delay_re_q[stage] <= ~delay_re_q[stage-1];
      delay_im_q[stage] <= ~delay_im_q[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    out_re_q <= combine ? sum_re : head_re;
    out_im_q <= combine ? sum_im : head_im;
  end

  assign out_re = out_re_q;
  assign out_im = out_im_q;

endmodule
