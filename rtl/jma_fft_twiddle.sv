// ----------------------------------------------------------------------
// jma_fft_twiddle.sv   Twiddle multiplier between FFT stage pairs
// ----------------------------------------------------------------------

module jma_fft_twiddle #(
  parameter int PAIR = 0,
  parameter int BITS = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_start,
  input  logic signed [BITS-1:0] in_re,
  input  logic signed [BITS-1:0] in_im,
  output logic                   out_start,
  output logic signed [BITS-1:0] out_re,
  output logic signed [BITS-1:0] out_im
);

  localparam int SPAN_BITS        = 6 - 2 * PAIR;
  localparam int COEFFICIENT_BITS = 12;
  localparam int FRACTION         = 11;
  localparam int P_BITS           = BITS + FRACTION;

  localparam logic signed [BITS:0] ONE = 1;

  // ----------------------------------------------------------------------
  // Twiddle exponent one sample ahead
  // ----------------------------------------------------------------------

  // The exponent register runs one sample ahead of the position, so the
  // table lookup starts from a register. A start marker overrides it
  // with position 0, whose twiddle is W64^0.
  logic [SPAN_BITS-1:0] position_q;
  logic [SPAN_BITS-1:0] next_position;
  logic [SPAN_BITS-1:0] following_position;
  logic [5:0]           exponent_q;
  logic [2:0]           start_q;

  assign next_position = in_start ? '0 : position_q + 1'b1;
  assign following_position = next_position + 1'b1;

  // Quarter q of the span holds bins k0 = 0, 2, 1, 3, which is q bit-reversed
  logic [1:0]           quarter;
  logic [1:0]           factor;
  logic [SPAN_BITS-3:0] offset;

  assign quarter = following_position[SPAN_BITS-1 -: 2];
  assign offset = following_position[SPAN_BITS-3:0];
  assign factor = {quarter[0], quarter[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
      exponent_q <= '0;
      start_q <= '0;
    end else begin
      position_q <= next_position;
      exponent_q <= 6'((offset * factor) << (2 * PAIR));
      start_q <= {start_q[1:0], in_start};
    end
  end

  assign out_start = start_q[2];

  // ----------------------------------------------------------------------
  // Coefficient register
  // ----------------------------------------------------------------------

  logic                               unity;
  logic signed [COEFFICIENT_BITS-1:0] rom_re;
  logic signed [COEFFICIENT_BITS-1:0] rom_im;
  logic signed [COEFFICIENT_BITS-1:0] coefficient_re_q;
  logic signed [COEFFICIENT_BITS-1:0] coefficient_im_q;
  logic [2:0]                         unity_q;

  jma_twiddle_rom u_rom (
    .exponent (exponent_q),
    .re       (rom_re),
    .im       (rom_im)
  );

  assign unity = in_start || (exponent_q == 6'd0);

  // W64^0 has no 12-bit code. It is sent through the multiplier as 1024,
  // and the result is shifted by 10 instead of rounded at 11, which gives
  // the sample back unchanged as the bypass does.
  always_ff @(posedge clk) begin
    coefficient_re_q <= unity ? COEFFICIENT_BITS'(1024) : rom_re;
    coefficient_im_q <= unity ? '0 : rom_im;
    unity_q <= {unity_q[1:0], unity};
  end

  // ----------------------------------------------------------------------
  // Product and rounding
  // ----------------------------------------------------------------------

  // The product is kept modulo 2^P_BITS. This is exact because the
  // rounded result fits BITS.
  logic signed [P_BITS-1:0] product_re;
  logic signed [P_BITS-1:0] product_im;

  jma_cmult #(
    .A_BITS (BITS),
    .B_BITS (COEFFICIENT_BITS),
    .P_BITS (P_BITS)
  ) u_cmult (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (in_re),
    .a_im   (in_im),
    .b_re   (coefficient_re_q),
    .b_im   (coefficient_im_q),
    .p_re   (product_re),
    .p_im   (product_im)
  );

  logic signed [BITS:0]   scaled_re;
  logic signed [BITS:0]   scaled_im;
  logic signed [BITS:0]   rounded_re;
  logic signed [BITS:0]   rounded_im;
  logic signed [BITS-1:0] out_re_q;
  logic signed [BITS-1:0] out_im_q;

  // Round half up, (p + 2^10) >>> 11
  assign scaled_re = product_re[P_BITS-1:FRACTION-1];
  assign scaled_im = product_im[P_BITS-1:FRACTION-1];
  assign rounded_re = scaled_re + ONE;
  assign rounded_im = scaled_im + ONE;

  always_ff @(posedge clk) begin
    out_re_q <= unity_q[2] ? scaled_re[BITS-1:0] : rounded_re[BITS:1];
    out_im_q <= unity_q[2] ? scaled_im[BITS-1:0] : rounded_im[BITS:1];
  end

  assign out_re = out_re_q;
  assign out_im = out_im_q;

endmodule
