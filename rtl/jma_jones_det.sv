// ----------------------------------------------------------------------
// jma_jones_det.sv   Determinant and Frobenius norm of one bin
// ----------------------------------------------------------------------

module jma_jones_det (
  input  logic               clk,
  input  logic signed [13:0] a_re,
  input  logic signed [13:0] a_im,
  input  logic signed [13:0] b_re,
  input  logic signed [13:0] b_im,
  input  logic signed [13:0] c_re,
  input  logic signed [13:0] c_im,
  input  logic signed [13:0] d_re,
  input  logic signed [13:0] d_im,
  output logic signed [29:0] det_re,
  output logic signed [29:0] det_im,
  output logic [29:0]        frob
);

  // ----------------------------------------------------------------------
  // Products, terms packed from bit 0 up
  // ----------------------------------------------------------------------

  logic signed [29:0] det_re_product;
  logic signed [29:0] det_im_product;
  logic signed [29:0] upper_norm;
  logic signed [29:0] lower_norm;

  // ad - bc, real part
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b0110),
    .P_BITS (30)
  ) u_det_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im, b_re, a_im, a_re}),
    .b      ({c_im, c_re, d_im, d_re}),
    .p      (det_re_product)
  );

  // ad - bc, imaginary part
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b1100),
    .P_BITS (30)
  ) u_det_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im, b_re, a_im, a_re}),
    .b      ({c_re, c_im, d_re, d_im}),
    .p      (det_im_product)
  );

  // |a|^2 + |b|^2
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b0000),
    .P_BITS (30)
  ) u_upper_norm (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im, b_re, a_im, a_re}),
    .b      ({b_im, b_re, a_im, a_re}),
    .p      (upper_norm)
  );

  // |c|^2 + |d|^2
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b0000),
    .P_BITS (30)
  ) u_lower_norm (
    .clk    (clk),
    .enable (1'b1),
    .a      ({d_im, d_re, c_im, c_re}),
    .b      ({d_im, d_re, c_im, c_re}),
    .p      (lower_norm)
  );

  // ----------------------------------------------------------------------
  // Norm sum
  // ----------------------------------------------------------------------

  logic signed [29:0] det_re_q;
  logic signed [29:0] det_im_q;
  logic [29:0]        frob_q;

  always_ff @(posedge clk) begin
    det_re_q <= det_re_product;
    det_im_q <= det_im_product;
    frob_q <= upper_norm + lower_norm;
  end

  assign det_re = det_re_q;
  assign det_im = det_im_q;
  assign frob = frob_q;

endmodule
