// ----------------------------------------------------------------------
// jma_jones_det.sv   Determinant and norm halves of one bin
// ----------------------------------------------------------------------

module jma_jones_det (
  input  logic              clk,
  input  logic signed [9:0] a_re,
  input  logic signed [9:0] a_im,
  input  logic signed [9:0] b_re,
  input  logic signed [9:0] b_im,
  input  logic signed [9:0] c_re,
  input  logic signed [9:0] c_im,
  input  logic signed [9:0] d_re,
  input  logic signed [9:0] d_im,
  output logic signed [21:0] det_re,
  output logic signed [21:0] det_im,
  output logic [20:0]        norm_upper,
  output logic [20:0]        norm_lower
);

  // ----------------------------------------------------------------------
  // D = ad - bc
  // ----------------------------------------------------------------------

  // The imaginary part takes c and d as multiplicands, so each mantissa is
  // a multiplicand of one determinant product group and of its norm.
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b0110),
    .P_BITS (22)
  ) u_det_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im, b_re, a_im, a_re}),
    .b      ({c_im, c_re, d_im, d_re}),
    .p      (det_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b1100),
    .P_BITS (22)
  ) u_det_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({c_re, c_im, d_re, d_im}),
    .b      ({b_im, b_re, a_im, a_re}),
    .p      (det_im)
  );

  // ----------------------------------------------------------------------
  // |a|^2 + |b|^2 and |c|^2 + |d|^2
  // ----------------------------------------------------------------------

  // Each half is below 2^21 and is read as unsigned
  logic signed [20:0] upper;
  logic signed [20:0] lower;

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b0000),
    .P_BITS (21)
  ) u_norm_upper (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im, b_re, a_im, a_re}),
    .b      ({b_im, b_re, a_im, a_re}),
    .p      (upper)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b0000),
    .P_BITS (21)
  ) u_norm_lower (
    .clk    (clk),
    .enable (1'b1),
    .a      ({d_im, d_re, c_im, c_re}),
    .b      ({d_im, d_re, c_im, c_re}),
    .p      (lower)
  );

  assign norm_upper = $unsigned(upper);
  assign norm_lower = $unsigned(lower);

endmodule
