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
  // Operand registers
  // ----------------------------------------------------------------------

  // The products and the norms take separate copies of the bin, because
  // a multiplicand bit drives two inputs of every Booth row and one copy
  // for both would carry some 45 loads.
  logic signed [13:0] a_re_q;
  logic signed [13:0] a_im_q;
  logic signed [13:0] b_re_q;
  logic signed [13:0] b_im_q;
  logic signed [13:0] c_re_q;
  logic signed [13:0] c_im_q;
  logic signed [13:0] d_re_q;
  logic signed [13:0] d_im_q;
  logic signed [13:0] a_re_norm_q;
  logic signed [13:0] a_im_norm_q;
  logic signed [13:0] b_re_norm_q;
  logic signed [13:0] b_im_norm_q;
  logic signed [13:0] c_re_norm_q;
  logic signed [13:0] c_im_norm_q;
  logic signed [13:0] d_re_norm_q;
  logic signed [13:0] d_im_norm_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    c_re_q <= c_re;
    c_im_q <= c_im;
    d_re_q <= d_re;
    d_im_q <= d_im;
    a_re_norm_q <= a_re;
    a_im_norm_q <= a_im;
    b_re_norm_q <= b_re;
    b_im_norm_q <= b_im;
    c_re_norm_q <= c_re;
    c_im_norm_q <= c_im;
    d_re_norm_q <= d_re;
    d_im_norm_q <= d_im;
  end

  // ----------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------

  // Sums of four products miss the clock in one Booth tree, so every
  // product sum here has two terms and the next cycle adds them.
  logic signed [28:0] ad_re;
  logic signed [28:0] ad_im;
  logic signed [28:0] bc_re;
  logic signed [28:0] bc_im;
  logic signed [28:0] a_norm;
  logic signed [28:0] b_norm;
  logic signed [28:0] c_norm;
  logic signed [28:0] d_norm;

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_ad (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (a_re_q),
    .a_im   (a_im_q),
    .b_re   (d_re_q),
    .b_im   (d_im_q),
    .p_re   (ad_re),
    .p_im   (ad_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_bc (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (b_re_q),
    .a_im   (b_im_q),
    .b_re   (c_re_q),
    .b_im   (c_im_q),
    .p_re   (bc_re),
    .p_im   (bc_im)
  );

  // |x|^2 of each element
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (2'b00),
    .P_BITS (29)
  ) u_a_norm (
    .clk    (clk),
    .enable (1'b1),
    .a      ({a_im_norm_q, a_re_norm_q}),
    .b      ({a_im_norm_q, a_re_norm_q}),
    .p      (a_norm)
  );

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (2'b00),
    .P_BITS (29)
  ) u_b_norm (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im_norm_q, b_re_norm_q}),
    .b      ({b_im_norm_q, b_re_norm_q}),
    .p      (b_norm)
  );

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (2'b00),
    .P_BITS (29)
  ) u_c_norm (
    .clk    (clk),
    .enable (1'b1),
    .a      ({c_im_norm_q, c_re_norm_q}),
    .b      ({c_im_norm_q, c_re_norm_q}),
    .p      (c_norm)
  );

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (2'b00),
    .P_BITS (29)
  ) u_d_norm (
    .clk    (clk),
    .enable (1'b1),
    .a      ({d_im_norm_q, d_re_norm_q}),
    .b      ({d_im_norm_q, d_re_norm_q}),
    .p      (d_norm)
  );

  // ----------------------------------------------------------------------
  // ad - bc and the norm sum
  // ----------------------------------------------------------------------

  logic signed [29:0] det_re_q;
  logic signed [29:0] det_im_q;
  logic [29:0]        frob_q;

  always_ff @(posedge clk) begin
    det_re_q <= 30'(ad_re) - 30'(bc_re);
    det_im_q <= 30'(ad_im) - 30'(bc_im);
    frob_q <= 30'($unsigned(a_norm)) + 30'($unsigned(b_norm)) + 30'($unsigned(c_norm)) + 30'($unsigned(d_norm));
  end

  assign det_re = det_re_q;
  assign det_im = det_im_q;
  assign frob = frob_q;

endmodule
