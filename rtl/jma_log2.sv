// ----------------------------------------------------------------------
// jma_log2.sv   Log2 in Q.10 by leading one and table
// ----------------------------------------------------------------------

// The leading one and the seven bits below it are registered, and the
// table is read after that register, so that the user can add to the
// integer part in the same cycle.
module jma_log2 #(
  parameter int IN_BITS  = 32,
  parameter int TOP_BITS = $clog2(IN_BITS),
  parameter int OUT_BITS = TOP_BITS + 10
) (
  input  logic                clk,
  input  logic [IN_BITS-1:0]  value,
  output logic [OUT_BITS-1:0] log
);

  localparam int INDEX_BITS  = 7;
  localparam int LENGTH_BITS = $clog2(IN_BITS + 1);
  localparam int WIDE_BITS   = IN_BITS > INDEX_BITS + 1 ? IN_BITS : INDEX_BITS + 1;

  // Leading one and the bits below it
  logic [LENGTH_BITS-1:0] length;
  logic [WIDE_BITS-1:0]   aligned;
  logic [TOP_BITS-1:0]    top_q;
  logic [INDEX_BITS-1:0]  index_q;

  jma_bitlen #(
    .BITS (IN_BITS)
  ) u_length (
    .value  (value),
    .length (length)
  );

  // Leading one moved to the top bit; 0 stays 0
  assign aligned = WIDE_BITS'(value) << (WIDE_BITS - int'(length));

  always_ff @(posedge clk) begin
    top_q <= (length == '0) ? '0 : TOP_BITS'(length - LENGTH_BITS'(1));
    index_q <= aligned[WIDE_BITS-2 -: INDEX_BITS];
  end

  // Fraction table
  logic [9:0] fraction;

  jma_log2_rom u_rom (
    .index    (index_q),
    .fraction (fraction)
  );

  assign log = {top_q, fraction};

endmodule
