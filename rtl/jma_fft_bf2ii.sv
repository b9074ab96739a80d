// ----------------------------------------------------------------------
// jma_fft_bf2ii.sv   Radix-2^2 second butterfly with -j rotation
// ----------------------------------------------------------------------

module jma_fft_bf2ii #(
  parameter int LOG_DEPTH = 4,
  parameter int IN_BITS   = 11,
  parameter int OUT_BITS  = 12,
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
  logic [LOG_DEPTH+1:0] position_q;
  logic [LOG_DEPTH+1:0] next_position;
  logic [DEPTH:0]       start_q;
  logic                 combine;
  logic                 rotate_q;

  assign next_position = in_start ? '0 : position_q + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
      rotate_q <= 1'b0;
      start_q <= '0;
    end else begin
      position_q <= next_position;
      rotate_q <= next_position[LOG_DEPTH+1] & next_position[LOG_DEPTH];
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
  logic signed [OUT_BITS-1:0] operand_re;
  logic signed [OUT_BITS-1:0] operand_im;
  logic signed [OUT_BITS:0]   wide_plus_re;
  logic signed [OUT_BITS:0]   wide_plus_im;
  logic signed [OUT_BITS:0]   wide_minus_re;
  logic signed [OUT_BITS:0]   wide_minus_im;
  logic signed [OUT_BITS-1:0] plus_re;
  logic signed [OUT_BITS-1:0] plus_im;
  logic signed [OUT_BITS-1:0] minus_re;
  logic signed [OUT_BITS-1:0] minus_im;
  logic signed [OUT_BITS-1:0] sum_re;
  logic signed [OUT_BITS-1:0] sum_im;
  logic signed [OUT_BITS-1:0] diff_re;
  logic signed [OUT_BITS-1:0] diff_im;

  assign head_re = HEAD_INVERTED ? ~delay_re_q[DEPTH-1] : delay_re_q[DEPTH-1];
  assign head_im = HEAD_INVERTED ? ~delay_im_q[DEPTH-1] : delay_im_q[DEPTH-1];

  // Last quarter takes -j x = (x_im, -x_re). The negation is folded into
  // the imaginary adders by swapping sum and difference, so no extra
  // carry chain is needed.
  assign operand_re = OUT_BITS'(rotate_q ? in_im : in_re);
  assign operand_im = OUT_BITS'(rotate_q ? in_re : in_im);

  assign wide_plus_re = head_re + operand_re + ROUND;
  assign wide_plus_im = head_im + operand_im + ROUND;
  assign wide_minus_re = head_re - operand_re + ROUND;
  assign wide_minus_im = head_im - operand_im + ROUND;

  // Scaled stages halve with round half up, (v + 1) >>> 1
  if (SCALED) begin : g_scaled
    assign plus_re = wide_plus_re[OUT_BITS:1];
    assign plus_im = wide_plus_im[OUT_BITS:1];
    assign minus_re = wide_minus_re[OUT_BITS:1];
    assign minus_im = wide_minus_im[OUT_BITS:1];
  end else begin : g_full
    assign plus_re = wide_plus_re[OUT_BITS-1:0];
    assign plus_im = wide_plus_im[OUT_BITS-1:0];
    assign minus_re = wide_minus_re[OUT_BITS-1:0];
    assign minus_im = wide_minus_im[OUT_BITS-1:0];
  end

  assign sum_re = plus_re;
  assign diff_re = minus_re;
  assign sum_im = rotate_q ? minus_im : plus_im;
  assign diff_im = rotate_q ? plus_im : minus_im;

  // ----------------------------------------------------------------------
  // Delay line and stage register
  // ----------------------------------------------------------------------

  logic signed [OUT_BITS-1:0] out_re_q;
  logic signed [OUT_BITS-1:0] out_im_q;

  // The kit's flops have only a QN output. Every entry stores the
  // complement of the one before, so each QN drives the next D without
  // an inverter.
  always_ff @(posedge clk) begin
    delay_re_q[0] <= combine ? diff_re : operand_re;
    delay_im_q[0] <= combine ? diff_im : operand_im;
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
