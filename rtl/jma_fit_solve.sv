// ----------------------------------------------------------------------
// jma_fit_solve.sv   Constant-coefficient solve of the phase and amplitude fits
// ----------------------------------------------------------------------

module jma_fit_solve (
  input  logic               clk,
  input  logic               rst,
  input  logic               sums_valid,
  input  logic signed [27:0] s0,
  input  logic signed [31:0] s1,
  input  logic signed [36:0] s2,
  input  logic [22:0]        p0,
  input  logic [31:0]        p2,
  output logic               fit_valid,
  output logic signed [31:0] fit_c1,
  output logic signed [31:0] fit_c2,
  output logic signed [31:0] fit_n2,
  output logic [15:0]        fit_ld_mean,
  output logic               busy
);

  // ----------------------------------------------------------------------
  // Coefficients of the fit over f = -31..31
  // ----------------------------------------------------------------------

  // N = 63 bins, T2 = sum of f^2 = 20832, T4 = sum of f^4 = 12395040
  localparam logic [15:0] FIT_N  = 16'd63;
  localparam logic [15:0] FIT_T2 = 16'd20832;

  // round(2^40 / T2)
  localparam logic [26:0] C1_CONSTANT = 27'd52779936;

  // round(2^56 / (N T4 - T2^2))
  localparam logic [28:0] C2_CONSTANT = 29'd207709475;

  // round(2^16 / 63)
  localparam logic [11:0] MEAN63_CONSTANT = 12'd1040;

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // stage_q[k] is high k cycles after sums_valid. The phase numerator is
  // formed in the cycle of sums_valid, the narrowing numerator one later.
  logic [5:1] stage_q;
  logic       fit_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_q <= '0;
      fit_valid_q <= 1'b0;
    end else begin
      stage_q <= {stage_q[4:1], sums_valid};
      fit_valid_q <= stage_q[5];
    end
  end

  // ----------------------------------------------------------------------
  // Numerators N S2 - T2 S0 and N P2 - T2 P0
  // ----------------------------------------------------------------------

  logic               select_ld;
  logic signed [36:0] square_sum;
  logic signed [36:0] plain_sum;
  logic signed [43:0] numerator;

  assign select_ld = stage_q[1];
  assign square_sum = select_ld ? 37'(p2) : s2;
  assign plain_sum = select_ld ? 37'(p0) : 37'(s0);

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (37),
    .B_BITS (16),
    .NEGATE (2'b10),
    .P_BITS (44)
  ) u_mult_numerator (
    .clk    (clk),
    .enable (1'b1),
    .a      ({plain_sum, square_sum}),
    .b      ({FIT_T2, FIT_N}),
    .p      (numerator)
  );

  // ----------------------------------------------------------------------
  // Coefficient products
  // ----------------------------------------------------------------------

  logic signed [72:0] quadratic_product;
  logic signed [58:0] linear_product;
  logic signed [35:0] mean_product;

  jma_booth_mult #(
    .A_BITS (44),
    .B_BITS (29),
    .P_BITS (73)
  ) u_mult_quadratic (
    .clk    (clk),
    .enable (1'b1),
    .a      (numerator),
    .b      (C2_CONSTANT),
    .p      (quadratic_product)
  );

  jma_booth_mult #(
    .A_BITS (32),
    .B_BITS (27),
    .P_BITS (59)
  ) u_mult_linear (
    .clk    (clk),
    .enable (1'b1),
    .a      (s1),
    .b      (C1_CONSTANT),
    .p      (linear_product)
  );

  jma_booth_mult #(
    .A_BITS (24),
    .B_BITS (12),
    .P_BITS (36)
  ) u_mult_mean (
    .clk    (clk),
    .enable (1'b1),
    .a      (24'(p0)),
    .b      (MEAN63_CONSTANT),
    .p      (mean_product)
  );

  // ----------------------------------------------------------------------
  // Rounding and saturation
  // ----------------------------------------------------------------------

  function automatic logic signed [31:0] saturate(logic signed [33:0] value);
    if (value[33:31] == 3'b000 || value[33:31] == 3'b111) begin
      return value[31:0];
    end
    return value[33] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
  endfunction

  logic signed [33:0] linear_rounded;
  logic signed [33:0] quadratic_rounded;
  logic [15:0]        mean_rounded;

  assign linear_rounded = 34'(signed'(linear_product[58:32])) + 34'(linear_product[31]);
  assign quadratic_rounded = 34'(signed'(quadratic_product[72:40])) + 34'(quadratic_product[39]);
  assign mean_rounded = mean_product[31:16] + 16'(mean_product[15]);

  // ----------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------

  logic signed [31:0] c1_q;
  logic signed [31:0] c2_q;
  logic signed [31:0] n2_q;
  logic [15:0]        ld_mean_q;

  always_ff @(posedge clk) begin
    if (stage_q[2]) begin
      c1_q <= saturate(linear_rounded);
      ld_mean_q <= mean_rounded;
    end
    if (stage_q[4]) begin
      c2_q <= saturate(quadratic_rounded);
    end
    if (stage_q[5]) begin
      n2_q <= saturate(quadratic_rounded);
    end
  end

  assign fit_valid = fit_valid_q;
  assign fit_c1 = c1_q;
  assign fit_c2 = c2_q;
  assign fit_n2 = n2_q;
  assign fit_ld_mean = ld_mean_q;
  assign busy = |stage_q | fit_valid_q;

endmodule
