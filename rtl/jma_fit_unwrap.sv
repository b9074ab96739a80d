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
  output logic signed [23:0] out_unwrap,
  output logic               busy
);

  localparam logic [5:0] BIN_NYQUIST = 6'd32;
  localparam logic [5:0] BIN_LAST    = 6'd31;

  // ----------------------------------------------------------------------
  // Bin stream
  // ----------------------------------------------------------------------

  // A pass is 64 bins without gaps from f = -32, so the bin index is a
  // count from the first bin. The output registers hold the complement of
  // their value, so the inverted output of each flop drives the port. As
  // in the phase bundle, the core reset clears the first stage and
  // flushes the second.
  logic        valid_q [2];
  logic        first_q [2];
  logic [15:0] ld_q;
  logic [15:0] ld_n_q;
  logic [5:0]  bin_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[0] <= 1'b0;
      first_q[0] <= 1'b0;
    end else begin
      valid_q[0] <= phase_valid;
      first_q[0] <= phase_first;
    end
    valid_q[1] <= valid_q[0];
    first_q[1] <= first_q[0];
  end

  always_ff @(posedge clk) begin
    ld_q <= phase_ld;
    ld_n_q <= ~ld_q;
    bin_n_q <= ~(first_q[0] ? BIN_NYQUIST : ~bin_n_q + 6'd1);
  end

  // ----------------------------------------------------------------------
  // Increment
  // ----------------------------------------------------------------------

  // The step is taken with bin -32, while the pass still holds it at the
  // input. Bin -31 follows first_q and starts from its own wrapped phase.
  logic [15:0] step_q;
  logic [15:0] phase_q;
  logic [15:0] phase_n_q;
  logic [15:0] increment_q;

  always_ff @(posedge clk) begin
    if (phase_first) begin
      step_q <= step;
    end
    phase_q <= phase;
    phase_n_q <= ~phase_q;
    increment_q <= first_q[0] ? phase : phase - phase_q - step_q;
  end

  // ----------------------------------------------------------------------
  // Unwrapped phase
  // ----------------------------------------------------------------------

  // The one recursion of the unit, a single add of the increment computed
  // ahead. Bin -31 starts from at most 2^15 and each later bin adds at
  // most 2^15, so the sum never leaves 22 bits and the 24-bit result is
  // its sign extension. Bin -32 clears it.
  logic signed [21:0] unwrap_n_q;
  logic signed [21:0] unwrap;

  assign unwrap = ~unwrap_n_q;

  always_ff @(posedge clk) begin
    if (first_q[0]) begin
      unwrap_n_q <= '1;
    end else begin
      unwrap_n_q <= ~(unwrap + 22'(signed'(increment_q)));
    end
  end

  assign out_valid = valid_q[1];
  assign out_first = first_q[1];
  assign out_last = valid_q[1] && (out_bin == BIN_LAST);
  assign out_bin = ~bin_n_q;
  assign out_phase = ~phase_n_q;
  assign out_ld = ~ld_n_q;
  assign out_unwrap = 24'(unwrap);
  assign busy = valid_q[0] | valid_q[1];

endmodule
