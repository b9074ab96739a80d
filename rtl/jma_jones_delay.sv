// ----------------------------------------------------------------------
// jma_jones_delay.sv   Delay line with alternate entries complemented
// ----------------------------------------------------------------------

module jma_jones_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : g_wire
    assign out = in;
  end else begin : g_line
    // The kit's flops have only a QN output. Entry k holds its word
    // complemented k times, so each QN drives the next D without an
    // inverter.
    logic [WIDTH-1:0] delay_q [DEPTH];

    always_ff @(posedge clk) begin
      delay_q[0] <= in;
      for (int stage = 1; stage < DEPTH; stage++) begin
        delay_q[stage] <= ~delay_q[stage-1];
      end
    end

    assign out = (DEPTH % 2 == 0) ? ~delay_q[DEPTH-1] : delay_q[DEPTH-1];
  end

endmodule
