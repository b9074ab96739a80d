// ----------------------------------------------------------------------
// jma_booth_mult.sv   Radix-4 Booth multiplier with carry-save tree
// ----------------------------------------------------------------------

module jma_booth_mult #(
  parameter int               TERMS  = 1,
  parameter int               A_BITS = 16,
  parameter int               B_BITS = 16,
  parameter logic [TERMS-1:0] NEGATE = '0,
  parameter int               P_BITS = A_BITS + B_BITS + ((TERMS > 2) ? 2 : TERMS - 1)
) (
  input  logic                      clk,
  input  logic                      enable,
  input  logic [TERMS*A_BITS-1:0]   a,
  input  logic [TERMS*B_BITS-1:0]   b,
  output logic signed [P_BITS-1:0]  p
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int DIGITS     = (B_BITS + 1) / 2;
  localparam int ROW_BITS   = A_BITS + 1;
  localparam int BOOTH_ROWS = TERMS * DIGITS;
  localparam int ROWS       = BOOTH_ROWS + 1;
  localparam int TOP        = 2 * (DIGITS - 1);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Every Booth row has its sign bit inverted, so the sign extension of
  // all rows collapses into one constant.
  function automatic logic [P_BITS-1:0] sign_constant();
    logic [P_BITS-1:0] total;
    logic [P_BITS-1:0] unit;
    total = '0;
    unit = 1;
    for (int row = 0; row < BOOTH_ROWS; row++) begin
      total = total - (unit << (ROW_BITS - 1 + 2 * (row % DIGITS)));
    end
    return total;
  endfunction

  localparam logic [P_BITS-1:0] SIGN_CONSTANT = sign_constant();

  // ----------------------------------------------------------------------
  // Booth recoding and partial products
  // ----------------------------------------------------------------------

  // Radix-4 recoding after "Fixed Point and Floating Point High Speed
  // Hardware Multipliers - A comparison of Bit Serial and Wallace Tree
  // Multipliers Using Booth Recoding", section II (Booth Recoding), and the
  // 2-bit Booth's method of "Multipliers: Sequential Multiplier". Digit j
  // is -2 b[2j+1] + b[2j] + b[2j-1] with b[-1] = 0. A negative digit takes
  // the inverted multiple and a +1 at bit 2j, and a negated term flips the
  // sign of every digit.
  logic [P_BITS-1:0] partial [ROWS];

  always_comb begin
    logic signed [2*DIGITS-1:0] extended;
    logic [2*DIGITS:0]          window;
    logic [A_BITS-1:0]          multiplicand;
    logic [ROW_BITS-1:0]        multiple;
    logic [P_BITS-1:0]          row;
    logic                       negative;
    logic                       single;
    logic                       double;
    logic                       increment;
    logic [2:0]                 top_count;

    top_count = '0;

    for (int term = 0; term < TERMS; term++) begin
      multiplicand = a[term*A_BITS +: A_BITS];
      extended = (2 * DIGITS)'(signed'(b[term*B_BITS +: B_BITS]));
      window = {extended, 1'b0};
      increment = 1'b0;

      for (int digit = 0; digit < DIGITS; digit++) begin
        negative = window[2*digit+2] ^ NEGATE[term];
        single = window[2*digit+1] ^ window[2*digit];
        double = (window[2*digit+2] ^ window[2*digit+1]) & ~single;

        if (double) begin
          multiple = {multiplicand, 1'b0};
        end else if (single) begin
          multiple = {multiplicand[A_BITS-1], multiplicand};
        end else begin
          multiple = '0;
        end
        multiple = multiple ^ {ROW_BITS{negative}};
        multiple[ROW_BITS-1] = ~multiple[ROW_BITS-1];

        // The +1 of the digit below sits in the empty bit 2j-2 of this row
        row = P_BITS'(multiple) << (2 * digit);
        if (digit > 0 && 2 * digit - 2 < P_BITS) begin
          row[2*digit-2] = increment;
        end
        partial[term*DIGITS + digit] = row;
        increment = negative;
      end

      top_count = top_count + 3'(increment);
    end

    // The top digits' +1 of all terms join the sign constant. Its bits
    // below the row width are zero, so this sum needs no carry chain for
    // the usual operand widths.
    partial[ROWS-1] = SIGN_CONSTANT + (P_BITS'(top_count) << TOP);
  end

  // ----------------------------------------------------------------------
  // Carry-save reduction
  // ----------------------------------------------------------------------

  // Wallace tree as in section II (Wallace tree multipliers) of the same
  // paper. Each level takes rows three at a time through 3:2 counters, so
  // the row count falls by a third per level down to a sum and a carry row.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_at(level);
    localparam int GROUPS = COUNT / 3;

    logic [P_BITS-1:0] rows_in  [COUNT];
    logic [P_BITS-1:0] rows_out [rows_at(level + 1)];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [P_BITS-1:0] x;
      logic [P_BITS-1:0] y;
      logic [P_BITS-1:0] z;

      assign x = rows_in[3*group];
      assign y = rows_in[3*group+1];
      assign z = rows_in[3*group+2];
      assign rows_out[2*group] = x ^ y ^ z;
      assign rows_out[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_pass
      assign rows_out[rest-GROUPS] = rows_in[rest];
    end
  end

  logic [P_BITS-1:0] tree_sum;
  logic [P_BITS-1:0] tree_carry;

  if (LEVELS == 0) begin : g_no_tree
    assign tree_sum = partial[0];
    assign tree_carry = partial[1];
  end else begin : g_tree
    assign tree_sum = g_level[LEVELS-1].rows_out[0];
    assign tree_carry = g_level[LEVELS-1].rows_out[1];
  end

  // ----------------------------------------------------------------------
  // Pipeline registers and final adder
  // ----------------------------------------------------------------------

  logic [P_BITS-1:0]        sum_q;
  logic [P_BITS-1:0]        carry_q;
  logic signed [P_BITS-1:0] product_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      product_q <= sum_q + carry_q;
    end
  end

  assign p = product_q;

endmodule
