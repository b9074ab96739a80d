// ----------------------------------------------------------------------
// jma_fit_phase.sv   Determinant phase by normalization and CORDIC
// ----------------------------------------------------------------------

module jma_fit_phase (
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [15:0]        in_ld,
  input  logic signed [21:0] in_det_re,
  input  logic signed [21:0] in_det_im,
  output logic               phase_valid,
  output logic               phase_first,
  output logic [15:0]        phase_ld,
  output logic [15:0]        phase,
  output logic               busy
);

  // ----------------------------------------------------------------------
  // Sizes, stages and angle table
  // ----------------------------------------------------------------------

  localparam int DET_BITS    = 22;
  localparam int IN_BITS     = 18;
  localparam int WIDTH       = IN_BITS + 2;
  localparam int ITERATIONS  = 16;
  localparam int LIMITS      = DET_BITS - IN_BITS + 1;

  // Iterations of each stage, given by the first iteration of the next one
  localparam int STAGES = 12;
  localparam int STAGE_END [STAGES] = '{1,2,3,4,5,6,7,8,9,11,13,16};

  // The normalization register, then one register per stage, the last
  // being the angle
  localparam int LATENCY = 1 + STAGES;

  // atan(2^-i) in units of 2pi/2^20, rounded half up
  localparam logic [19:0] ANGLE [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  localparam logic [19:0] HALF_TURN = 20'h80000;
  localparam logic [19:0] ROUNDING  = 20'd8;

  function automatic logic [19:0] table_sum();
    logic [19:0] total;
    total = '0;
    for (int i = 0; i < ITERATIONS; i++) begin
      total = total + ANGLE[i];
    end
    return total;
  endfunction

  localparam logic [19:0] TABLE_SUM = table_sum();

  function automatic int stage_begin(int stage);
    return (stage == 0) ? 0 : STAGE_END[stage-1];
  endfunction

  // Signed width of y after k iterations, checked over every input by
  // cordic_widths.c. x stays below 2^(IN_BITS+1).
  function automatic int y_bits(int k);
    int bits;
    bits = IN_BITS + 3 - k;
    if (bits < 6) begin
      bits = 6;
    end
    if (bits > IN_BITS) begin
      bits = IN_BITS;
    end
    return bits;
  endfunction

  function automatic logic signed [WIDTH-1:0] narrow(logic signed [WIDTH-1:0] value, int bits);
    return (value <<< (WIDTH - bits)) >>> (WIDTH - bits);
  endfunction

  // ----------------------------------------------------------------------
  // Normalization to 18 bits
  // ----------------------------------------------------------------------

  // The model shifts by the bit length of the larger magnitude, so each
  // shift is a magnitude compare against one power of two. In ones'
  // complement a negative value is |v| - 1, so -2^k shows as all ones
  // below bit k and takes one shift more than its two's complement width
  // needs.
  function automatic logic reaches(logic signed [DET_BITS-1:0] value, int bits);
    logic [DET_BITS-2:0] ones;
    logic                above;
    logic                corner;
    ones = value[DET_BITS-2:0] ^ {(DET_BITS - 1){value[DET_BITS-1]}};
    above = 1'b0;
    corner = value[DET_BITS-1];
    for (int i = 0; i < DET_BITS - 1; i++) begin
      if (i >= bits) begin
        above = above | ones[i];
      end else begin
        corner = corner & ones[i];
      end
    end
    return above | corner;
  endfunction

  // The limits are reached in order, so the shift is one-hot between
  // them. The registers hold the complement of the scaled values, so that
  // the inverted output of each flop is the value itself.
  logic [LIMITS-1:0]         beyond;
  logic signed [IN_BITS-1:0] shifted_re;
  logic signed [IN_BITS-1:0] shifted_im;
  logic signed [IN_BITS-1:0] scaled_re_n_q;
  logic signed [IN_BITS-1:0] scaled_im_n_q;
  logic signed [IN_BITS-1:0] scaled_re;
  logic signed [IN_BITS-1:0] scaled_im;

  always_comb begin
    for (int k = 0; k < LIMITS; k++) begin
      beyond[k] = reaches(in_det_re, IN_BITS - 1 + k) || reaches(in_det_im, IN_BITS - 1 + k);
    end
    shifted_re = IN_BITS'(in_det_re);
    shifted_im = IN_BITS'(in_det_im);
    for (int k = 0; k < LIMITS; k++) begin
      if (beyond[k] && (k == LIMITS - 1 || !beyond[k+1])) begin
        shifted_re = IN_BITS'(in_det_re >>> (k + 1));
        shifted_im = IN_BITS'(in_det_im >>> (k + 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    scaled_re_n_q <= ~shifted_re;
    scaled_im_n_q <= ~shifted_im;
  end

  assign scaled_re = ~scaled_re_n_q;
  assign scaled_im = ~scaled_im_n_q;

  // ----------------------------------------------------------------------
  // Iterations
  // ----------------------------------------------------------------------

  // The stages carry the rotation directions, and the angle is summed
  // from them at the end. The x and y registers hold complements like the
  // scaled values. The directions pass from stage to stage unchanged, so
  // their registers alternate in polarity instead (odd stages true).
  function automatic logic flipped(int stage);
    return (stage % 2 == 0);
  endfunction

  logic [WIDTH-2:0]        x_n_q   [STAGES-1];
  logic signed [WIDTH-1:0] y_n_q   [STAGES-1];
  logic [ITERATIONS-1:0]   below_q [STAGES-1];
  logic                    turn_q  [STAGES-1];
  logic                    zero_q  [STAGES-1];

  logic [WIDTH-2:0]        x_d     [STAGES];
  logic signed [WIDTH-1:0] y_d     [STAGES];
  logic [ITERATIONS-1:0]   below_d [STAGES];
  logic                    turn_d  [STAGES];
  logic                    zero_d  [STAGES];

  always_comb begin
    logic signed [WIDTH-1:0] x_value;
    logic signed [WIDTH-1:0] y_value;
    logic signed [WIDTH-1:0] x_shift;
    logic signed [WIDTH-1:0] y_shift;
    logic signed [WIDTH-1:0] x_size;
    logic signed [WIDTH-1:0] y_size;
    logic [ITERATIONS-1:0]   below;
    logic                    turn;
    logic                    zero;

    for (int stage = 0; stage < STAGES; stage++) begin

      // Half-turn pre-rotation for x < 0 and iteration 0 together: x
      // becomes |x| + |y|, and y becomes |x| - |y| or its negative
      if (stage == 0) begin
        turn = (scaled_re < 0);
        zero = (scaled_re == 0) && (scaled_im == 0);
        below = '0;
        below[0] = turn ? (scaled_im > 0) : (scaled_im < 0);
        x_size = turn ? -WIDTH'(scaled_re) : WIDTH'(scaled_re);
        y_size = (scaled_im < 0) ? -WIDTH'(scaled_im) : WIDTH'(scaled_im);
        x_value = x_size + y_size;
        y_value = below[0] ? x_size - y_size : y_size - x_size;
      end else begin
        turn = turn_q[stage-1] ^ flipped(stage - 1);
        zero = zero_q[stage-1] ^ flipped(stage - 1);
        below = below_q[stage-1] ^ {ITERATIONS{flipped(stage - 1)}};
        x_value = {1'b0, ~x_n_q[stage-1]};
        y_value = narrow(~y_n_q[stage-1], y_bits(stage_begin(stage)));
      end

      // Rotation toward y = 0
      for (int i = (stage == 0) ? 1 : stage_begin(stage); i < STAGE_END[stage]; i++) begin
        x_shift = x_value >>> i;
        y_shift = y_value >>> i;
        below[i] = (y_value < 0);
        if (below[i]) begin
          x_value = x_value - y_shift;
          y_value = y_value + x_shift;
        end else begin
          x_value = x_value + y_shift;
          y_value = y_value - x_shift;
        end
        x_value[WIDTH-1] = 1'b0;
        y_value = narrow(y_value, y_bits(i + 1));
      end

      x_d[stage] = x_value[WIDTH-2:0];
      y_d[stage] = y_value;
      below_d[stage] = below;
      turn_d[stage] = turn;
      zero_d[stage] = zero;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      x_n_q[stage] <= ~x_d[stage];
      y_n_q[stage] <= ~y_d[stage];
      below_q[stage] <= below_d[stage] ^ {ITERATIONS{flipped(stage)}};
      turn_q[stage] <= turn_d[stage] ^ flipped(stage);
      zero_q[stage] <= zero_d[stage] ^ flipped(stage);
    end
  end

  // ----------------------------------------------------------------------
  // Angle and rounding
  // ----------------------------------------------------------------------

  // Iteration i adds ANGLE[i], or subtracts it where y was below the axis,
  // and a zero vector never goes below, so its offset cancels the table
  // sum. The stage before the last sums the directions known at its input,
  // four at a time by table, and the last stage subtracts the rest.
  localparam int GROUPS        = ITERATIONS / 4;
  localparam int PARTIAL_STAGE = STAGES - 2;
  localparam int KNOWN         = stage_begin(PARTIAL_STAGE) / 4;

  function automatic logic [19:0] group_terms(int group, logic [3:0] below);
    logic [19:0] total;
    total = '0;
    for (int j = 0; j < 4; j++) begin
      if (below[j]) begin
        total = total + (ANGLE[4 * group + j] << 1);
      end
    end
    return total;
  endfunction

  logic [19:0] partial_d;
  logic [19:0] partial_n_q;
  logic [19:0] angle_d;
  logic [19:0] angle_n_q;
  logic        known_turn;
  logic        known_zero;
  logic [15:0] known_below;

  always_comb begin
    known_turn = turn_q[PARTIAL_STAGE-1] ^ flipped(PARTIAL_STAGE - 1);
    known_zero = zero_q[PARTIAL_STAGE-1] ^ flipped(PARTIAL_STAGE - 1);
    known_below = below_q[PARTIAL_STAGE-1] ^ {ITERATIONS{flipped(PARTIAL_STAGE - 1)}};
    if (known_zero) begin
      partial_d = ROUNDING;
    end else if (known_turn) begin
      partial_d = HALF_TURN + TABLE_SUM + ROUNDING;
    end else begin
      partial_d = TABLE_SUM + ROUNDING;
    end
    for (int group = 0; group < KNOWN; group++) begin
      partial_d = partial_d - group_terms(group, known_below[4*group +: 4]);
    end
    angle_d = ~partial_n_q;
    for (int group = KNOWN; group < GROUPS; group++) begin
      angle_d = angle_d - group_terms(group, below_d[STAGES-1][4*group +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    partial_n_q <= ~partial_d;
    angle_n_q <= ~angle_d;
  end

  assign phase = ~angle_n_q[19:4];

  // ----------------------------------------------------------------------
  // Bundle
  // ----------------------------------------------------------------------

  // Only the first stage is reset. The core reset outlasts the pipeline,
  // so it flushes the later stages, which therefore need no reset gate.
  // first and ld alternate polarity from stage to stage, so each flop's
  // inverted output feeds the next without an inverter, and the last ld
  // stage holds the complement.
  logic        valid_q [LATENCY];
  logic        first_q [LATENCY];
  logic [15:0] ld_q    [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[0] <= 1'b0;
      first_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= in_valid;
      first_q[0] <= in_valid & in_first;
    end
    for (int k = 1; k < LATENCY; k++) begin
      valid_q[k] <= valid_q[k-1];
      first_q[k] <= ~first_q[k-1];
    end
  end

  always_ff @(posedge clk) begin
    ld_q[0] <= in_ld ^ {16{LATENCY % 2 == 1}};
    for (int k = 1; k < LATENCY; k++) begin
      ld_q[k] <= ~ld_q[k-1];
    end
  end

  assign phase_valid = valid_q[LATENCY-1];
  assign phase_first = first_q[LATENCY-1] ^ (LATENCY % 2 == 0);
  assign phase_ld = ~ld_q[LATENCY-1];

  always_comb begin
    busy = 1'b0;
    for (int k = 0; k < LATENCY; k++) begin
      busy = busy | valid_q[k];
    end
  end

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // The reset has flushed every stage by the time it ends
  assert property (@(posedge clk) $fell(rst) |-> !busy);

endmodule
