// ----------------------------------------------------------------------
// jma_cordic_vector.sv   Pipelined vectoring CORDIC, angle and magnitude
// ----------------------------------------------------------------------

module jma_cordic_vector #(
  parameter int IN_BITS = 18
) (
  input  logic                      clk,
  input  logic signed [IN_BITS-1:0] x,
  input  logic signed [IN_BITS-1:0] y,
  output logic [19:0]               angle,
  output logic [IN_BITS+1:0]        magnitude
);

  // ----------------------------------------------------------------------
  // Sizes and angle table
  // ----------------------------------------------------------------------

  localparam int WIDTH      = IN_BITS + 2;
  localparam int ITERATIONS = 16;
  localparam int STAGES     = 1 + ITERATIONS / 2;

  // atan(2^-i) in units of 2pi/2^20, rounded half up
  localparam logic [19:0] ANGLE [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753,
    20'd10417,  20'd5213,  20'd2607,  20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,
    20'd41,     20'd20,    20'd10,    20'd5
  };

  localparam logic [19:0] HALF_TURN = 20'h80000;

  function automatic logic [19:0] table_sum();
    logic [19:0] total;
    total = '0;
    for (int i = 0; i < ITERATIONS; i++) begin
      total = total + ANGLE[i];
    end
    return total;
  endfunction

  localparam logic [19:0] TABLE_SUM = table_sum();

  // Stage 0 holds the half-turn pre-rotation and iteration 0, stage 1
  // iteration 1 alone, where y is widest, and every later stage two
  // iterations
  function automatic int first_iteration(int stage);
    return (stage < 2) ? stage : 2 * stage - 2;
  endfunction

  function automatic int last_iteration(int stage);
    return (stage < 2) ? stage : 2 * stage - 1;
  endfunction

  // Signed width of y after k iterations. An exhaustive search over every
  // input of IN_BITS 6 to 18 finds no y outside it (cordic_widths.c). x
  // stays below 2^(IN_BITS+1) and needs no sign bit.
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
  // Iterations
  // ----------------------------------------------------------------------

  // The stages carry the rotation directions instead of a running angle,
  // which takes fewer registers and adders than an accumulator in every
  // stage
  logic signed [WIDTH-1:0] x_q     [STAGES-1];
  logic signed [WIDTH-1:0] y_q     [STAGES-1];
  logic [ITERATIONS-1:0]   below_q [STAGES-1];
  logic                    turn_q  [STAGES-1];
  logic                    zero_q  [STAGES-1];

  logic signed [WIDTH-1:0] x_d     [STAGES];
  logic signed [WIDTH-1:0] y_d     [STAGES];
  logic [ITERATIONS-1:0]   below_d [STAGES];
  logic                    turn_d  [STAGES];
  logic                    zero_d  [STAGES];

  always_comb begin
    logic signed [WIDTH-1:0] x_value;
    logic signed [WIDTH-1:0] y_value;
    logic signed [WIDTH-1:0] x_shift;
    logic signed [WIDTH-1:0] y_shift;
    logic [ITERATIONS-1:0]   below;
    logic                    turn;
    logic                    zero;

    for (int stage = 0; stage < STAGES; stage++) begin

      // Pre-rotation by a half turn for x < 0
      if (stage == 0) begin
        turn = (x < 0);
        zero = (x == 0) && (y == 0);
        below = '0;
        x_value = turn ? -WIDTH'(x) : WIDTH'(x);
        y_value = turn ? -WIDTH'(y) : WIDTH'(y);
      end else begin
        turn = turn_q[stage-1];
        zero = zero_q[stage-1];
        below = below_q[stage-1];
        x_value = {1'b0, x_q[stage-1][WIDTH-2:0]};
        y_value = narrow(y_q[stage-1], y_bits(last_iteration(stage - 1) + 1));
      end

      // Rotation toward y = 0
      for (int i = first_iteration(stage); i <= last_iteration(stage); i++) begin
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

      x_d[stage] = x_value;
      y_d[stage] = y_value;
      below_d[stage] = below;
      turn_d[stage] = turn;
      zero_d[stage] = zero;
    end
  end

  // ----------------------------------------------------------------------
  // Angle
  // ----------------------------------------------------------------------

  // Iteration i adds ANGLE[i], or subtracts it where y was below the axis,
  // and a zero vector never goes below, so its offset cancels the table
  // sum. The directions are summed four at a time by table: the stage
  // before the last takes iterations 0 to 11 from its input, and the last
  // stage adds iterations 12 to 15.
  localparam int GROUPS = ITERATIONS / 4;

  function automatic logic [GROUPS*16*20-1:0] group_table();
    logic [GROUPS*16*20-1:0] terms;
    logic [19:0]             total;
    for (int group = 0; group < GROUPS; group++) begin
      for (int below = 0; below < 16; below++) begin
        total = '0;
        for (int j = 0; j < 4; j++) begin
          if (below[j]) begin
            total = total + (ANGLE[4 * group + j] << 1);
          end
        end
        terms[(16 * group + below) * 20 +: 20] = total;
      end
    end
    return terms;
  endfunction

  localparam logic [GROUPS*16*20-1:0] GROUP_TERMS   = group_table();
  localparam int                      PARTIAL_STAGE = STAGES - 2;

  function automatic logic [19:0] group_terms(int group, logic [3:0] below);
    return GROUP_TERMS[(16 * group + int'(below)) * 20 +: 20];
  endfunction

  logic [19:0] partial_d;
  logic [19:0] partial_q;
  logic [19:0] angle_d;

  always_comb begin
    logic [19:0] offset;
    if (zero_q[PARTIAL_STAGE-1]) begin
      offset = '0;
    end else if (turn_q[PARTIAL_STAGE-1]) begin
      offset = HALF_TURN + TABLE_SUM;
    end else begin
      offset = TABLE_SUM;
    end
    partial_d = offset - group_terms(0, below_q[PARTIAL_STAGE-1][3:0])
                       - group_terms(1, below_q[PARTIAL_STAGE-1][7:4])
                       - group_terms(2, below_q[PARTIAL_STAGE-1][11:8]);
    angle_d = partial_q - group_terms(3, below_d[STAGES-1][15:12]);
  end

  // ----------------------------------------------------------------------
  // Stage registers
  // ----------------------------------------------------------------------

  logic [19:0]      angle_q;
  logic [WIDTH-2:0] magnitude_q;

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      x_q[stage] <= x_d[stage];
      y_q[stage] <= y_d[stage];
      below_q[stage] <= below_d[stage];
      turn_q[stage] <= turn_d[stage];
      zero_q[stage] <= zero_d[stage];
    end
    partial_q <= partial_d;
    angle_q <= angle_d;
    magnitude_q <= x_d[STAGES-1][WIDTH-2:0];
  end

  assign angle = angle_q;
  assign magnitude = {1'b0, magnitude_q};

endmodule
