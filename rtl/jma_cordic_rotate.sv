// ----------------------------------------------------------------------
// jma_cordic_rotate.sv   Pipelined CORDIC rotation of (x, 0)
// ----------------------------------------------------------------------

module jma_cordic_rotate #(
  parameter int IN_BITS    = 18,
  parameter int WIDTH      = IN_BITS + 2,
  parameter int ITERATIONS = jma_pkg::CORDIC_ROTATE_ITERATIONS
) (
  input  logic                      clk,
  input  logic signed [IN_BITS-1:0] x,
  input  logic signed [19:0]        angle,
  output logic signed [WIDTH-1:0]   x_out,
  output logic signed [WIDTH-1:0]   y_out
);

  // ----------------------------------------------------------------------
  // Sizes and angle table
  // ----------------------------------------------------------------------

  // x and y grow by at most the gain of 1.65, so WIDTH = IN_BITS + 2
  // always holds them, and IN_BITS + 1 does where |x| stays below 0.6 of
  // its range
  localparam int STEPS  = 16;
  localparam int STAGES = (STEPS - 1 + ITERATIONS - 1) / ITERATIONS;

  // atan(2^-i) in units of 2 pi / 2^20
  localparam logic signed [19:0] ARCTANGENT [STEPS] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753,
    20'sd10417,  20'sd5213,  20'sd2607,  20'sd1304,
    20'sd652,    20'sd326,   20'sd163,   20'sd81,
    20'sd41,     20'sd20,    20'sd10,    20'sd5
  };

  // Step 0 only negates, since y starts at 0, so stage 0 takes one step
  // more than the others
  function automatic int first_step(int stage);
    return (stage == 0) ? 0 : stage * ITERATIONS + 1;
  endfunction

  function automatic int last_step(int stage);
    return ((stage + 1) * ITERATIONS < STEPS - 1) ? (stage + 1) * ITERATIONS : STEPS - 1;
  endfunction

  // Signed width of z before step i. With |angle| <= 2^18 the residual
  // angle before step i + 1 is at most max(bound(i) - atan_i, atan_i).
  function automatic int z_bits(int step);
    int bound;
    int bits;
    bound = 1 << 18;
    for (int i = 0; i < step; i++) begin
      bound = (bound - int'(ARCTANGENT[i]) > int'(ARCTANGENT[i])) ? bound - int'(ARCTANGENT[i]) : int'(ARCTANGENT[i]);
    end
    bits = 1;
    while ((1 << (bits - 1)) <= bound) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic logic signed [19:0] narrow(logic signed [19:0] value, int bits);
    return (value <<< (20 - bits)) >>> (20 - bits);
  endfunction

  // ----------------------------------------------------------------------
  // Directions
  // ----------------------------------------------------------------------

  // The angle runs beside x and y, one stage of steps at a time. A
  // direction bit is high where its step turns counterclockwise (z >= 0).
  logic [STEPS-1:0]   stage_directions [STAGES];
  logic signed [19:0] z_next           [STAGES];
  logic signed [19:0] z_q              [STAGES-1];

  always_comb begin
    logic signed [19:0] z_step;
    for (int stage = 0; stage < STAGES; stage++) begin
      z_step = (stage == 0) ? angle : z_q[stage-1];
      stage_directions[stage] = '0;
      for (int step = first_step(stage); step <= last_step(stage); step++) begin
        stage_directions[stage][step] = ~z_step[19];
        z_step = narrow(z_step[19] ? z_step + ARCTANGENT[step] : z_step - ARCTANGENT[step], z_bits(step + 1));
      end
      z_next[stage] = z_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      z_q[stage] <= z_next[stage];
    end
  end

  // ----------------------------------------------------------------------
  // Micro-rotations
  // ----------------------------------------------------------------------

  logic signed [WIDTH-1:0] x_next [STAGES];
  logic signed [WIDTH-1:0] y_next [STAGES];
  logic signed [WIDTH-1:0] x_q    [STAGES];
  logic signed [WIDTH-1:0] y_q    [STAGES];

  always_comb begin
    logic signed [WIDTH-1:0] x_step;
    logic signed [WIDTH-1:0] y_step;
    logic [STEPS-1:0]        directions;

    for (int stage = 0; stage < STAGES; stage++) begin
      directions = stage_directions[stage];
      if (stage == 0) begin
        x_step = WIDTH'(x);
        y_step = directions[0] ? WIDTH'(x) : -WIDTH'(x);
      end else begin
        x_step = x_q[stage-1];
        y_step = y_q[stage-1];
      end
      for (int step = (stage == 0) ? 1 : first_step(stage); step <= last_step(stage); step++) begin
        if (directions[step]) begin
          {x_step, y_step} = {x_step - (y_step >>> step), y_step + (x_step >>> step)};
        end else begin
          {x_step, y_step} = {x_step + (y_step >>> step), y_step - (x_step >>> step)};
        end
      end
      x_next[stage] = x_step;
      y_next[stage] = y_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      x_q[stage] <= x_next[stage];
      y_q[stage] <= y_next[stage];
    end
  end

  assign x_out = x_q[STAGES-1];
  assign y_out = y_q[STAGES-1];

endmodule
