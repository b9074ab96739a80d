// ----------------------------------------------------------------------
// jma_fit_solve.sv   Digit-serial solve of the phase and amplitude fits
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
  localparam longint FIT_N  = 63;
  localparam longint FIT_T2 = 20832;

  // round(2^56 / (N T4 - T2^2)), round(2^40 / T2) and round(2^16 / 63)
  localparam longint C2_CONSTANT     = 207709475;
  localparam longint C1_CONSTANT     = 52779936;
  localparam longint MEAN63_CONSTANT = 1040;

  // (N S2 - T2 S0) C2 is taken as S2 (N C2) + S0 (-T2 C2), the same
  // integer, so the quadratic coefficients need no numerator step
  localparam longint SQUARE_CONSTANT = FIT_N * C2_CONSTANT;
  localparam longint PLAIN_CONSTANT  = -FIT_T2 * C2_CONSTANT;

  // ----------------------------------------------------------------------
  // Step table
  // ----------------------------------------------------------------------

  // Every product is formed one signed radix-256 digit of its constant a
  // step, least significant first, and accumulated with a shift of 8 bits
  // between digit weights. After 5, 4 and 2 shifts the accumulator holds
  // the product shifted right by the 40, 32 and 16 bits of the model, and
  // the last bit shifted out is its rounding bit.
  localparam int DIGITS     = 6;
  localparam int STEPS      = 32;
  localparam int STEP_BITS  = 5;
  localparam int FIELD_BITS = 16;

  localparam logic [2:0] SELECT_S2 = 3'd0;
  localparam logic [2:0] SELECT_S0 = 3'd1;
  localparam logic [2:0] SELECT_P2 = 3'd2;
  localparam logic [2:0] SELECT_P0 = 3'd3;
  localparam logic [2:0] SELECT_S1 = 3'd4;

  localparam logic [1:0] TARGET_C2   = 2'd0;
  localparam logic [1:0] TARGET_N2   = 2'd1;
  localparam logic [1:0] TARGET_C1   = 2'd2;
  localparam logic [1:0] TARGET_MEAN = 2'd3;

  function automatic logic [8*DIGITS-1:0] digits_of(longint value);
    logic [8*DIGITS-1:0] result;
    longint              rest;
    longint              digit;
    rest = value;
    for (int k = 0; k < DIGITS; k++) begin
      digit = rest & 255;
      if (digit >= 128) begin
        digit = digit - 256;
      end
      result[8*k +: 8] = 8'(digit);
      rest = (rest - digit) >>> 8;
    end
    return result;
  endfunction

  // Entry: {target, last, shift, first, digit, select}
  function automatic logic [FIELD_BITS-1:0] entry(logic [2:0] select, logic [7:0] digit, logic first,
                                                 logic shift, logic last, logic [1:0] target);
    return {target, last, shift, first, digit, select};
  endfunction

  function automatic logic [STEPS*FIELD_BITS-1:0] step_table();
    logic [STEPS*FIELD_BITS-1:0] steps;
    logic [8*DIGITS-1:0]         square_digits;
    logic [8*DIGITS-1:0]         plain_digits;
    logic [8*DIGITS-1:0]         linear_digits;
    logic [8*DIGITS-1:0]         mean_digits;
    int                          index;
    square_digits = digits_of(SQUARE_CONSTANT);
    plain_digits = digits_of(PLAIN_CONSTANT);
    linear_digits = digits_of(C1_CONSTANT);
    mean_digits = digits_of(MEAN63_CONSTANT);
    index = 0;

    // c2 from S2 and S0, then n2 from P2 and P0, six weights of two steps
    for (int quadratic = 0; quadratic < 2; quadratic++) begin
      for (int weight = 0; weight < DIGITS; weight++) begin
        steps[index*FIELD_BITS +: FIELD_BITS] =
          entry((quadratic == 0) ? SELECT_S2 : SELECT_P2, square_digits[8*weight +: 8],
                weight == 0, weight != 0, 1'b0, (quadratic == 0) ? TARGET_C2 : TARGET_N2);
        index++;
        steps[index*FIELD_BITS +: FIELD_BITS] =
          entry((quadratic == 0) ? SELECT_S0 : SELECT_P0, plain_digits[8*weight +: 8],
                1'b0, 1'b0, weight == DIGITS - 1, (quadratic == 0) ? TARGET_C2 : TARGET_N2);
        index++;
      end
    end

    // c1 from S1, five weights
    for (int weight = 0; weight < 5; weight++) begin
      steps[index*FIELD_BITS +: FIELD_BITS] =
        entry(SELECT_S1, linear_digits[8*weight +: 8], weight == 0, weight != 0, weight == 4, TARGET_C1);
      index++;
    end

    // ld_mean from P0, three weights
    for (int weight = 0; weight < 3; weight++) begin
      steps[index*FIELD_BITS +: FIELD_BITS] =
        entry(SELECT_P0, mean_digits[8*weight +: 8], weight == 0, weight != 0, weight == 2, TARGET_MEAN);
      index++;
    end
    return steps;
  endfunction

  localparam logic [STEPS*FIELD_BITS-1:0] STEP_TABLE = step_table();

  // ----------------------------------------------------------------------
  // Copy of the sums and sequence
  // ----------------------------------------------------------------------

  // S1, S2 and P2 hold for two cycles from sums_valid, S0 and P0 for the
  // whole next pass, so only the first three are copied
  logic signed [31:0] s1_q;
  logic signed [36:0] s2_q;
  logic [31:0]        p2_q;

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      s1_q <= s1;
      s2_q <= s2;
      p2_q <= p2;
    end
  end

  logic                 active_q;
  logic [STEP_BITS-1:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      step_q <= '0;
    end else if (sums_valid) begin
      active_q <= 1'b1;
      step_q <= '0;
    end else if (active_q) begin
      active_q <= (step_q != STEP_BITS'(STEPS - 1));
      step_q <= step_q + 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Product of a sum and one digit
  // ----------------------------------------------------------------------

  logic [FIELD_BITS-1:0] field;
  logic [2:0]            select;
  logic signed [7:0]     digit;
  logic signed [36:0]    operand;
  logic signed [44:0]    product;

  assign field = STEP_TABLE[int'(step_q)*FIELD_BITS +: FIELD_BITS];
  assign select = field[2:0];
  assign digit = field[10:3];

  always_comb begin
    case (select)
      SELECT_S2: operand = s2_q;
      SELECT_S0: operand = 37'(s0);
      SELECT_P2: operand = 37'(p2_q);
      SELECT_P0: operand = 37'(p0);
      default:   operand = 37'(s1_q);
    endcase
  end

  jma_booth_mult #(
    .A_BITS (37),
    .B_BITS (8),
    .P_BITS (45)
  ) u_mult_digit (
    .clk    (clk),
    .enable (1'b1),
    .a      (operand),
    .b      (digit),
    .p      (product)
  );

  // ----------------------------------------------------------------------
  // Accumulator
  // ----------------------------------------------------------------------

  // Controls of a step, delayed by the two cycles of the multiplier
  logic [1:0] valid_q;
  logic [1:0] first_q;
  logic [1:0] shift_q;
  logic [1:0] last_q;
  logic [1:0] target_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], active_q};
    end
    first_q <= {first_q[0], field[11]};
    shift_q <= {shift_q[0], field[12]};
    last_q <= {last_q[0], field[13]};
    target_q[0] <= field[15:14];
    target_q[1] <= target_q[0];
  end

  logic signed [47:0] accumulator_q;
  logic               round_q;

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      if (first_q[1]) begin
        accumulator_q <= 48'(product);
      end else if (shift_q[1]) begin
        accumulator_q <= (accumulator_q >>> 8) + 48'(product);
        round_q <= accumulator_q[7];
      end else begin
        accumulator_q <= accumulator_q + 48'(product);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Rounding, saturation and results
  // ----------------------------------------------------------------------

  function automatic logic signed [31:0] saturate(logic signed [47:0] value);
    if (value[47:31] == '0 || value[47:31] == '1) begin
      return value[31:0];
    end
    return value[47] ? 32'sh8000_0000 : 32'sh7FFF_FFFF;
  endfunction

  logic               capture_q;
  logic [1:0]         capture_target_q;
  logic               fit_valid_q;
  logic signed [47:0] rounded;
  logic signed [31:0] c1_q;
  logic signed [31:0] c2_q;
  logic signed [31:0] n2_q;
  logic [15:0]        ld_mean_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q <= 1'b0;
      fit_valid_q <= 1'b0;
    end else begin
      capture_q <= valid_q[1] & last_q[1];
      fit_valid_q <= capture_q && (capture_target_q == TARGET_MEAN);
    end
    capture_target_q <= target_q[1];
  end

  assign rounded = accumulator_q + 48'(round_q);

  always_ff @(posedge clk) begin
    if (capture_q) begin
      case (capture_target_q)
        TARGET_C2: c2_q <= saturate(rounded);
        TARGET_N2: n2_q <= saturate(rounded);
        TARGET_C1: c1_q <= saturate(rounded);
        default:   ld_mean_q <= rounded[15:0];
      endcase
    end
  end

  assign fit_valid = fit_valid_q;
  assign fit_c1 = c1_q;
  assign fit_c2 = c2_q;
  assign fit_n2 = n2_q;
  assign fit_ld_mean = ld_mean_q;
  assign busy = active_q | (|valid_q) | capture_q | fit_valid_q;

endmodule
