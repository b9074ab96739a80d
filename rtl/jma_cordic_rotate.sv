// ----------------------------------------------------------------------
// jma_cordic_rotate.sv   Pipelined CORDIC rotation of (x, 0)
// ----------------------------------------------------------------------

module jma_cordic_rotate #(
  parameter int IN_BITS    = 18,
  parameter int ITERATIONS = jma_pkg::CORDIC_ROTATE_ITERATIONS
) (
  input  logic                      clk,
  input  logic signed [IN_BITS-1:0] x,
  input  logic signed [19:0]        angle,
  output logic signed [IN_BITS+1:0] x_out,
  output logic signed [IN_BITS+1:0] y_out
);

  localparam int STEPS  = 16;
  localparam int WIDTH  = IN_BITS + 2;
  localparam int STAGES = (STEPS + ITERATIONS - 1) / ITERATIONS;

  // atan(2^-i) in units of 2 pi / 2^20
  localparam logic signed [19:0] ARCTANGENT [STEPS] = '{
    20'sd131072, 20'sd77376, 20'sd40884, 20'sd20753,
    20'sd10417,  20'sd5213,  20'sd2607,  20'sd1304,
    20'sd652,    20'sd326,   20'sd163,   20'sd81,
    20'sd41,     20'sd20,    20'sd10,    20'sd5
  };

  logic signed [WIDTH-1:0] x_next [STAGES];
  logic signed [WIDTH-1:0] y_next [STAGES];
  logic signed [19:0]      z_next [STAGES];
  logic signed [WIDTH-1:0] x_q    [STAGES];
  logic signed [WIDTH-1:0] y_q    [STAGES];
  logic signed [19:0]      z_q    [STAGES-1];

  // Micro-rotations, turning toward z = 0
  always_comb begin
    logic signed [WIDTH-1:0] x_step;
    logic signed [WIDTH-1:0] y_step;
    logic signed [19:0]      z_step;

    for (int stage = 0; stage < STAGES; stage++) begin
      if (stage == 0) begin
        x_step = WIDTH'(x);
        y_step = '0;
        z_step = angle;
      end else begin
        x_step = x_q[stage-1];
        y_step = y_q[stage-1];
        z_step = z_q[stage-1];
      end
      for (int step = stage * ITERATIONS; step < (stage + 1) * ITERATIONS && step < STEPS; step++) begin
        if (z_step[19]) begin
          {x_step, y_step} = {x_step + (y_step >>> step), y_step - (x_step >>> step)};
          z_step = z_step + ARCTANGENT[step];
        end else begin
          {x_step, y_step} = {x_step - (y_step >>> step), y_step + (x_step >>> step)};
          z_step = z_step - ARCTANGENT[step];
        end
      end
      x_next[stage] = x_step;
      y_next[stage] = y_step;
      z_next[stage] = z_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < STAGES; stage++) begin
      x_q[stage] <= x_next[stage];
      y_q[stage] <= y_next[stage];
    end
    for (int stage = 0; stage < STAGES - 1; stage++) begin
      z_q[stage] <= z_next[stage];
    end
  end

  assign x_out = x_q[STAGES-1];
  assign y_out = y_q[STAGES-1];

endmodule
