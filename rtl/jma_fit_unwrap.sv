// ----------------------------------------------------------------------
// jma_fit_unwrap.sv   Phase unwrap across the bins of a pass
// ----------------------------------------------------------------------

module jma_fit_unwrap (
  input  logic               clk,
  input  logic               rst,
  input  logic               phase_valid,
  input  logic               phase_first,
  input  logic [15:0]        phase_ld,
  input  logic [15:0]        phase,
  input  logic [15:0]        step,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [5:0]         out_bin,
  output logic [15:0]        out_phase,
  output logic [15:0]        out_ld,
  output logic signed [23:0] out_unwrap
);

  localparam logic [5:0] BIN_NYQUIST = 6'd32;
  localparam logic [5:0] BIN_LAST    = 6'd31;

  // ----------------------------------------------------------------------
  // Bin stream
  // ----------------------------------------------------------------------

  // A pass is 64 bins without gaps from f = -32, so the bin index is a
  // count from the first bin. The output registers hold the complement of
  // their value, so the inverted output of each flop drives the port.
  logic        valid_q;
  logic        first_q;
  logic [5:0]  bin_n_q;
  logic [15:0] ld_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= phase_valid;
      first_q <= phase_first;
    end
  end

  always_ff @(posedge clk) begin
    bin_n_q <= ~(phase_first ? BIN_NYQUIST : ~bin_n_q + 6'd1);
    ld_n_q <= ~phase_ld;
  end

  // ----------------------------------------------------------------------
  // Unwrapped phase
  // ----------------------------------------------------------------------

  // The step is taken with bin -32, the pass holding it until its last
  // bin has left the input. Bin -31 sees first_q and starts from its own
  // wrapped phase, bin -32 clears the sum.
  logic [15:0]        step_q;
  logic [15:0]        phase_q;
  logic signed [21:0] unwrap_n_q;
  logic signed [21:0] unwrap;
  logic [15:0]        increment;

  always_ff @(posedge clk) begin
    if (phase_first) begin
      step_q <= step;
    end
  end

  // The one recursion of the unit, an add in a single cycle. Bin -31
  // starts from at most 2^15 and each later bin adds at most 2^15, so the
  // sum never leaves 22 bits and the 24-bit result is its sign extension.
  always_comb begin
    increment = phase - (first_q ? 16'd0 : phase_q) - (first_q ? 16'd0 : step_q);
  end

  assign unwrap = ~unwrap_n_q;

  always_ff @(posedge clk) begin
    phase_q <= phase;
    if (phase_first) begin
      unwrap_n_q <= '1;
    end else begin
      unwrap_n_q <= ~(unwrap + 22'(signed'(increment)));
    end
  end

  assign out_valid = valid_q;
  assign out_first = first_q;
  assign out_last = valid_q && (out_bin == BIN_LAST);
  assign out_bin = ~bin_n_q;
  assign out_phase = phase_q;
  assign out_ld = ~ld_n_q;
  assign out_unwrap = 24'(unwrap);

endmodule
