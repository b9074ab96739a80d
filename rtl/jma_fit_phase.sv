// ----------------------------------------------------------------------
// jma_fit_phase.sv   Determinant phase by normalization and CORDIC
// ----------------------------------------------------------------------

module jma_fit_phase (
  input  logic               clk,
  input  logic signed [29:0] det_re,
  input  logic signed [29:0] det_im,
  output logic [15:0]        phase
);

  localparam int DET_BITS    = 30;
  localparam int CORDIC_BITS = 18;

  // ----------------------------------------------------------------------
  // Normalization to 18 bits
  // ----------------------------------------------------------------------

  // The shift follows the bit length of the larger magnitude, so -2^k
  // takes one shift more than its two's complement width needs
  function automatic logic [DET_BITS-1:0] magnitude_of(logic signed [DET_BITS-1:0] value);
    return value[DET_BITS-1] ? DET_BITS'(-value) : DET_BITS'(value);
  endfunction

  function automatic int bit_length(logic [DET_BITS-1:0] value);
    int length;
    length = 0;
    for (int i = 0; i < DET_BITS; i++) begin
      if (value[i]) begin
        length = i + 1;
      end
    end
    return length;
  endfunction

  logic [DET_BITS-1:0]        largest;
  logic [3:0]                 shift;
  logic signed [CORDIC_BITS-1:0] shifted_re;
  logic signed [CORDIC_BITS-1:0] shifted_im;

  always_comb begin
    int length;
    largest = magnitude_of(det_re) | magnitude_of(det_im);
    length = bit_length(largest);
    shift = (length > CORDIC_BITS - 1) ? 4'(length - (CORDIC_BITS - 1)) : 4'd0;
    shifted_re = CORDIC_BITS'(det_re >>> shift);
    shifted_im = CORDIC_BITS'(det_im >>> shift);
  end

  logic signed [CORDIC_BITS-1:0] scaled_re_q;
  logic signed [CORDIC_BITS-1:0] scaled_im_q;

  always_ff @(posedge clk) begin
    scaled_re_q <= shifted_re;
    scaled_im_q <= shifted_im;
  end

  // ----------------------------------------------------------------------
  // Angle and rounding
  // ----------------------------------------------------------------------

  logic [19:0] angle;

  jma_cordic_vector #(
    .IN_BITS (CORDIC_BITS)
  ) u_cordic (
    .clk       (clk),
    .x         (scaled_re_q),
    .y         (scaled_im_q),
    .angle     (angle),
    .magnitude ()
  );

  assign phase = 16'((angle + 20'd8) >> 4);

endmodule
