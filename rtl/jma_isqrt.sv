// ----------------------------------------------------------------------
// jma_isqrt.sv   Pipelined floor square root, restoring digits
// ----------------------------------------------------------------------

// The radicand is value * 2^ZERO_BITS. The known zero bits are never
// stored, so no stage holds a constant register.
module jma_isqrt #(
  parameter int IN_BITS   = 32,
  parameter int ZERO_BITS = 0,
  parameter int DIGITS    = jma_pkg::ISQRT_DIGITS,
  parameter int ROOT_BITS = (IN_BITS + ZERO_BITS + 1) / 2
) (
  input  logic                 clk,
  input  logic [IN_BITS-1:0]   value,
  output logic [ROOT_BITS-1:0] root
);

  localparam int TOTAL  = 2 * ROOT_BITS;
  localparam int STAGES = (ROOT_BITS + DIGITS - 1) / DIGITS;

  function automatic int done_after(int stage);
    return (stage + 1) * DIGITS < ROOT_BITS ? (stage + 1) * DIGITS : ROOT_BITS;
  endfunction

  function automatic int stored_after(int stage);
    int left;
    left = TOTAL - 2 * done_after(stage) - ZERO_BITS;
    return left > 0 ? left : 0;
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int DONE_IN   = stage * DIGITS;
    localparam int DONE      = done_after(stage);
    localparam int LEFT_IN   = TOTAL - 2 * DONE_IN;
    localparam int STORED    = stored_after(stage);

    logic [ROOT_BITS-1:0] root_in;
    logic [ROOT_BITS:0]   remainder_in;
    logic [LEFT_IN-1:0]   left_in;
    logic [ROOT_BITS-1:0] root_next;
    logic [ROOT_BITS:0]   remainder_next;
    logic [DONE-1:0]      root_q;

    // Operands from the previous stage
    if (stage == 0) begin : g_first
      logic [TOTAL-1:0] radicand;

      assign radicand = TOTAL'(value) << ZERO_BITS;
      assign root_in = '0;
      assign remainder_in = '0;
      assign left_in = radicand;
    end else begin : g_next
      localparam int PREVIOUS_STORED = stored_after(stage - 1);

      assign root_in = ROOT_BITS'(g_stage[stage-1].root_q);
      assign remainder_in = (ROOT_BITS + 1)'(g_stage[stage-1].g_carry.remainder_q);
      if (PREVIOUS_STORED == LEFT_IN) begin : g_all_stored
        assign left_in = g_stage[stage-1].g_carry.g_rest.rest_q;
      end else if (PREVIOUS_STORED > 0) begin : g_part_stored
        assign left_in = {g_stage[stage-1].g_carry.g_rest.rest_q, (LEFT_IN - PREVIOUS_STORED)'(0)};
      end else begin : g_none_stored
        assign left_in = '0;
      end
    end

    // Digits of this stage
    always_comb begin
      logic [ROOT_BITS+2:0] current;
      logic [ROOT_BITS+2:0] trial;
      logic [ROOT_BITS+2:0] difference;

      root_next = root_in;
      remainder_next = remainder_in;
      for (int digit = 0; digit < DONE - DONE_IN; digit++) begin
        current = {remainder_next, left_in[LEFT_IN-1-2*digit -: 2]};
        trial = {1'b0, root_next, 2'b01};
        difference = current - trial;
        if (difference[ROOT_BITS+2]) begin
          remainder_next = current[ROOT_BITS:0];
          root_next = {root_next[ROOT_BITS-2:0], 1'b0};
        end else begin
          remainder_next = difference[ROOT_BITS:0];
          root_next = {root_next[ROOT_BITS-2:0], 1'b1};
        end
      end
    end

    always_ff @(posedge clk) begin
      root_q <= root_next[DONE-1:0];
    end

    // Remainder and unread radicand bits, not needed after the last digit
    if (stage < STAGES - 1) begin : g_carry
      logic [DONE:0] remainder_q;

      always_ff @(posedge clk) begin
        remainder_q <= remainder_next[DONE:0];
      end

      if (STORED > 0) begin : g_rest
        logic [STORED-1:0] rest_q;

        always_ff @(posedge clk) begin
          rest_q <= left_in[LEFT_IN-1-2*(DONE-DONE_IN) -: STORED];
        end
      end
    end
  end

  assign root = g_stage[STAGES-1].root_q;

endmodule
