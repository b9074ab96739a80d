// ----------------------------------------------------------------------
// jma_fit_solve.sv   Digit-serial solve of the phase and amplitude fits
// ----------------------------------------------------------------------

module jma_fit_solve (
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         sums_ready,
  input  logic signed [26:0] s0,
  input  logic signed [31:0] q1,
  input  logic signed [35:0] q2,
  input  logic [21:0]        p0,
  input  logic [26:0]        l1,
  input  logic [31:0]        l2,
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

  // round(2^56 / (N T4 - T2^2)), round(2^40 / T2) and round(2^16 / 63)
  // for N = 63, T2 = 20832 and T4 = 12395040
  localparam longint C2_CONSTANT     = 207709475;
  localparam longint C1_CONSTANT     = 52779936;
  localparam longint MEAN63_CONSTANT = 1040;

  // With S1 = 32 S0 - Q1 and S2 = 2 Q2 + 1024 S0 - 65 Q1, the numerator
  // N S2 - T2 S0 is 126 Q2 - 4095 Q1 + 43680 S0, and each coefficient is
  // one sum of products of the running sums with constants
  localparam longint S0_CONSTANT = 43680 * C2_CONSTANT;
  localparam longint Q1_CONSTANT = -4095 * C2_CONSTANT;
  localparam longint Q2_CONSTANT = 126 * C2_CONSTANT;
  localparam longint S0_LINEAR   = 32 * C1_CONSTANT;
  localparam longint Q1_LINEAR   = -C1_CONSTANT;

  // ----------------------------------------------------------------------
  // Step table
  // ----------------------------------------------------------------------

  // Every product is formed one signed radix-256 digit of its constant a
  // step, least significant first. The accumulator starts at the rounding
  // half of its result and moves right 8 bits between digit weights, so
  // after 5, 4 and 2 moves it holds the rounded products shifted right by
  // the 40, 32 and 16 bits of the model. Weights with no digit keep one
  // step for the move.
  localparam int DIGITS     = 6;
  localparam int STEPS      = 45;
  localparam int STEP_BITS  = 6;
  localparam int FIELD_BITS = 16;

  localparam logic [2:0] SELECT_S0 = 3'd0;
  localparam logic [2:0] SELECT_Q1 = 3'd1;
  localparam logic [2:0] SELECT_Q2 = 3'd2;
  localparam logic [2:0] SELECT_P0 = 3'd3;
  localparam logic [2:0] SELECT_L1 = 3'd4;
  localparam logic [2:0] SELECT_L2 = 3'd5;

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

  // Entry: {target, last, move, first, digit, select}
  function automatic logic [FIELD_BITS-1:0] entry(logic [2:0] select, logic [7:0] digit, logic first,
                                                 logic move, logic last, logic [1:0] target);
    return {target, last, move, first, digit, select};
  endfunction

  // Results in step order, each with its digit weights and up to three
  // terms, taken at each weight in the order given where their digit is
  // nonzero
  function automatic int weights_of(int result);
    case (result)
      0, 1:    return 6;
      2:       return 5;
      default: return 3;
    endcase
  endfunction

  function automatic logic [2:0] select_of(int result, int term);
    case (result)
      0:       return (term == 0) ? SELECT_S0 : (term == 1) ? SELECT_Q1 : SELECT_Q2;
      1:       return (term == 0) ? SELECT_P0 : (term == 1) ? SELECT_L1 : SELECT_L2;
      2:       return (term == 0) ? SELECT_S0 : SELECT_Q1;
      default: return SELECT_P0;
    endcase
  endfunction

  function automatic longint constant_of(int result, int term);
    case (result)
      0, 1:    return (term == 0) ? S0_CONSTANT : (term == 1) ? Q1_CONSTANT : Q2_CONSTANT;
      2:       return (term == 0) ? S0_LINEAR : (term == 1) ? Q1_LINEAR : 0;
      default: return (term == 0) ? MEAN63_CONSTANT : 0;
    endcase
  endfunction

  function automatic logic [STEPS*FIELD_BITS-1:0] step_table();
    logic [STEPS*FIELD_BITS-1:0] steps;
    logic [8*DIGITS-1:0]         digits;
    logic [7:0]                  digit;
    logic                        first;
    logic                        placed;
    int                          index;
    steps = '0;
    index = 0;
    for (int result = 0; result < 4; result++) begin
      first = 1'b1;
      for (int weight = 0; weight < weights_of(result); weight++) begin
        placed = 1'b0;
        for (int term = 0; term < 3; term++) begin
          digits = digits_of(constant_of(result, term));
          digit = digits[8*weight +: 8];
          if (digit != 8'd0 || (term == 2 && !placed)) begin
            steps[index*FIELD_BITS +: FIELD_BITS] = entry(select_of(result, term), digit, first,
                                                          weight != 0 && !placed, 1'b0, 2'(result));
            first = 1'b0;
            placed = 1'b1;
            index++;
          end
        end
      end
      steps[(index-1)*FIELD_BITS + 13] = 1'b1;
    end
    return steps;
  endfunction

  // Entries past the last step stay zero, so the table has 2^STEP_BITS
  localparam logic [(1 << STEP_BITS)*FIELD_BITS-1:0] STEP_TABLE = ((1 << STEP_BITS)*FIELD_BITS)'(step_table());

  // ----------------------------------------------------------------------
  // Copies of the sums, later the results
  // ----------------------------------------------------------------------

  // The sums of the next pass start before the solve ends, so each is
  // copied in its one final cycle. A copy that no later step reads takes
  // the result that ends with it: c2 in Q2, n2 in L2, c1 in Q1 and the
  // mean in P0, held there until the next pass ends. The copies hold the
  // complement of their value, so the inverted output of each flop gives
  // the value to the multiplier and to the result ports. The results are
  // the low 32 bits of the accumulator: the model's checks of S1 and of
  // the 44-bit numerators keep c1, c2 and n2 below 2^31 in magnitude, so
  // its saturation never acts.
  logic signed [26:0] s0_n_q;
  logic signed [31:0] q1_n_q;
  logic signed [35:0] q2_n_q;
  logic [21:0]        p0_n_q;
  logic [26:0]        l1_n_q;
  logic [31:0]        l2_n_q;
  logic signed [26:0] s0_copy;
  logic signed [31:0] q1_copy;
  logic signed [35:0] q2_copy;
  logic [21:0]        p0_copy;
  logic [26:0]        l1_copy;
  logic [31:0]        l2_copy;

  logic               store;
  logic [1:0]         store_target;
  logic signed [41:0] accumulator_d;

  always_ff @(posedge clk) begin
    if (sums_ready[0]) begin
      s0_n_q <= ~s0;
      p0_n_q <= ~p0;
    end else if (store && store_target == TARGET_MEAN) begin
      p0_n_q <= ~22'(accumulator_d[15:0]);
    end
    if (sums_ready[1]) begin
      q1_n_q <= ~q1;
      l1_n_q <= ~l1;
    end else if (store && store_target == TARGET_C1) begin
      q1_n_q <= ~accumulator_d[31:0];
    end
    if (sums_ready[2]) begin
      q2_n_q <= ~q2;
      l2_n_q <= ~l2;
    end else if (store && store_target == TARGET_C2) begin
      q2_n_q <= ~36'(accumulator_d[31:0]);
    end else if (store && store_target == TARGET_N2) begin
      l2_n_q <= ~accumulator_d[31:0];
    end
  end

  assign s0_copy = ~s0_n_q;
  assign q1_copy = ~q1_n_q;
  assign q2_copy = ~q2_n_q;
  assign p0_copy = ~p0_n_q;
  assign l1_copy = ~l1_n_q;
  assign l2_copy = ~l2_n_q;

  assign fit_c2 = q2_copy[31:0];
  assign fit_n2 = l2_copy;
  assign fit_c1 = q1_copy;
  assign fit_ld_mean = p0_copy[15:0];

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  // Step 0 reads S0 in the cycle after its copy, and the first weight
  // reads Q1 and Q2 one and two cycles later, each just after its copy
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);

  logic                 active_q;
  logic [STEP_BITS-1:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      step_q <= '0;
    end else if (sums_ready[0]) begin
      active_q <= 1'b1;
      step_q <= '0;
    end else if (active_q) begin
      active_q <= (step_q != LAST_STEP);
      step_q <= step_q + STEP_BITS'(step_q != LAST_STEP);
    end
  end

  // ----------------------------------------------------------------------
  // Product of a sum and one digit
  // ----------------------------------------------------------------------

  logic [FIELD_BITS-1:0] field;
  logic [2:0]            select;
  logic signed [7:0]     digit;
  logic signed [35:0]    operand;
  logic signed [41:0]    product;

  assign field = STEP_TABLE[int'(step_q)*FIELD_BITS +: FIELD_BITS];
  assign select = field[2:0];
  assign digit = field[10:3];

  always_comb begin
    case (select)
      SELECT_S0: operand = 36'(s0_copy);
      SELECT_Q1: operand = 36'(q1_copy);
      SELECT_Q2: operand = q2_copy;
      SELECT_P0: operand = 36'(p0_copy);
      SELECT_L1: operand = 36'(l1_copy);
      default:   operand = 36'(l2_copy);
    endcase
  end

  // The accumulator never leaves 42 signed bits, so the product is formed
  // modulo 2^42
  jma_booth_mult #(
    .A_BITS (36),
    .B_BITS (8),
    .P_BITS (42)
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
  logic [1:0] move_q;
  logic [1:0] last_q;
  logic [1:0] target_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[0], active_q};
    end
    first_q <= {first_q[0], field[11]};
    move_q <= {move_q[0], field[12]};
    last_q <= {last_q[0], field[13]};
    target_q[0] <= field[15:14];
    target_q[1] <= target_q[0];
  end

  function automatic logic signed [41:0] rounding(logic [1:0] target);
    case (target)
      TARGET_C2, TARGET_N2: return 42'sd1 <<< 39;
      TARGET_C1:            return 42'sd1 <<< 31;
      default:              return 42'sd1 <<< 15;
    endcase
  endfunction

  logic signed [41:0] accumulator_n_q;
  logic signed [41:0] accumulator;
  logic signed [41:0] base;

  assign accumulator = ~accumulator_n_q;

  always_comb begin
    if (first_q[1]) begin
      base = rounding(target_q[1]);
    end else if (move_q[1]) begin
      base = accumulator >>> 8;
    end else begin
      base = accumulator;
    end
    accumulator_d = base + product;
  end

  always_ff @(posedge clk) begin
    if (valid_q[1]) begin
      accumulator_n_q <= ~accumulator_d;
    end
  end

  assign store = valid_q[1] & last_q[1];
  assign store_target = target_q[1];

  // ----------------------------------------------------------------------
  // Strobe
  // ----------------------------------------------------------------------

  logic fit_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_valid_q <= 1'b0;
    end else begin
      fit_valid_q <= store && (store_target == TARGET_MEAN);
    end
  end

  assign fit_valid = fit_valid_q;
  assign busy = active_q | (|valid_q) | fit_valid_q;

endmodule
