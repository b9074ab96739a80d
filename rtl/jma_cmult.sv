// ----------------------------------------------------------------------
// jma_cmult.sv   Complex multiplier on two Booth product sums
// ----------------------------------------------------------------------

module jma_cmult #(
  parameter int A_BITS = 14,
  parameter int B_BITS = 12,
  parameter int P_BITS = A_BITS + B_BITS + 1
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic signed [A_BITS-1:0] a_re,
  input  logic signed [A_BITS-1:0] a_im,
  input  logic signed [B_BITS-1:0] b_re,
  input  logic signed [B_BITS-1:0] b_im,
  output logic signed [P_BITS-1:0] p_re,
  output logic signed [P_BITS-1:0] p_im
);

  // Real part a_re b_re - a_im b_im
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (A_BITS),
    .B_BITS (B_BITS),
    .NEGATE (2'b10),
    .P_BITS (P_BITS)
  ) u_real (
    .clk    (clk),
    .enable (enable),
    .a      ({a_im, a_re}),
    .b      ({b_im, b_re}),
    .p      (p_re)
  );

  // Imaginary part a_re b_im + a_im b_re
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (A_BITS),
    .B_BITS (B_BITS),
    .NEGATE (2'b00),
    .P_BITS (P_BITS)
  ) u_imag (
    .clk    (clk),
    .enable (enable),
    .a      ({a_im, a_re}),
    .b      ({b_re, b_im}),
    .p      (p_im)
  );

endmodule
