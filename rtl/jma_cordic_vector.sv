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

  // Stage 0 holds the half-turn pre-rotation and iteration 0, the last
  // stage iteration 15 and the angle sum, every other stage two iterations
  function automatic int first_iteration(int stage);
    return (stage == 0) ? 0 : 2 * stage - 1;
  endfunction

  function automatic int last_iteration(int stage);
    return (stage == 0) ? 0 : ((2 * stage < ITERATIONS) ? 2 * stage : ITERATIONS - 1);
  endfunction

  // ----------------------------------------------------------------------
  // Iterations
  // ----------------------------------------------------------------------

  // The stages carry the rotation directions instead of a running angle.
  // The last stage adds the table entries once, which takes fewer
  // registers and adders than an accumulator in every stage.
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
        x_value = x_q[stage-1];
        y_value = y_q[stage-1];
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

  // Iteration i adds ANGLE[i], or subtracts it where y was below the axis.
  // A zero vector never goes below, so its offset cancels the table sum.
  logic [19:0] angle_d;

  always_comb begin
    logic [19:0] total;
    if (zero_d[STAGES-1]) begin
      total = '0;
    end else if (turn_d[STAGES-1]) begin
      total = HALF_TURN + TABLE_SUM;
    end else begin
      total = TABLE_SUM;
    end
    for (int i = 0; i < ITERATIONS; i++) begin
      if (below_d[STAGES-1][i]) begin
        total = total - (ANGLE[i] << 1);
      end
    end
    angle_d = total;
  end

  // ----------------------------------------------------------------------
  // Stage registers
  // ----------------------------------------------------------------------

  logic [19:0]      angle_q;
  logic [WIDTH-1:0] magnitude_q;

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      x_q[stage] <= x_d[stage];
      y_q[stage] <= y_d[stage];
      below_q[stage] <= below_d[stage];
      turn_q[stage] <= turn_d[stage];
      zero_q[stage] <= zero_d[stage];
    end
    angle_q <= angle_d;
    magnitude_q <= x_d[STAGES-1];
  end

  assign angle = angle_q;
  assign magnitude = magnitude_q;

endmodule
