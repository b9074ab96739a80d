// ----------------------------------------------------------------------
// jma_fit_unwrap.sv   Phase unwrap across the bins of a pass
// ----------------------------------------------------------------------

module jma_fit_unwrap (
  input  logic               clk,
  input  logic               phase_valid,
  input  logic               phase_first,
  input  logic [15:0]        phase,
  input  logic [15:0]        step,
  output logic [15:0]        out_phase,
  output logic signed [23:0] out_unwrap
);

  // ----------------------------------------------------------------------
  // Increment
  // ----------------------------------------------------------------------

  // start_q marks bin -32 one stage behind the phase input, so the same
  // cycle sees bin -31 at the increment and bin -32 at the unwrap adder
  logic               start_q;
  logic [15:0]        step_q;
  logic [15:0]        phase_q;
  logic signed [15:0] increment_q;

  always_ff @(posedge clk) begin
    start_q <= phase_valid & phase_first;
    if (phase_valid & phase_first) begin
      step_q <= step;
    end
    phase_q <= phase;
    if (start_q) begin
      increment_q <= phase;
    end else begin
      increment_q <= phase - phase_q - step_q;
    end
  end

  // ----------------------------------------------------------------------
  // Unwrapped phase
  // ----------------------------------------------------------------------

  // The one recursion of the unit, a 24-bit add in a single cycle
  logic signed [23:0] unwrap_q;
  logic [15:0]        phase_out_q;

  always_ff @(posedge clk) begin
    if (start_q) begin
      unwrap_q <= '0;
    end else begin
      unwrap_q <= unwrap_q + 24'(increment_q);
    end
    phase_out_q <= phase_q;
  end

  assign out_phase = phase_out_q;
  assign out_unwrap = unwrap_q;

endmodule
