// ----------------------------------------------------------------------
// jma_log2.sv   Pipelined log2 in Q.10 by table
// ----------------------------------------------------------------------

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

  // Leading one
  logic [LENGTH_BITS-1:0] length;
  logic [TOP_BITS-1:0]    top_q;
  logic [IN_BITS-1:0]     value_q;

  jma_bitlen #(
    .BITS (IN_BITS)
  ) u_length (
    .value  (value),
    .length (length)
  );

  always_ff @(posedge clk) begin
    top_q <= (length == '0) ? '0 : TOP_BITS'(length - LENGTH_BITS'(1));
    value_q <= value;
  end

  // Seven bits below the leading one
  logic [INDEX_BITS-1:0] index;
  logic [TOP_BITS-1:0]   top_aligned_q;
  logic [INDEX_BITS-1:0] index_q;

  assign index = INDEX_BITS'((WIDE_BITS'(value_q) << (WIDE_BITS - 1 - int'(top_q))) >> (WIDE_BITS - 1 - INDEX_BITS));

  always_ff @(posedge clk) begin
    top_aligned_q <= top_q;
    index_q <= index;
  end

  // Fraction table
  logic [9:0] fraction;

  jma_log2_rom u_rom (
    .index    (index_q),
    .fraction (fraction)
  );

  always_ff @(posedge clk) begin
    log <= {top_aligned_q, fraction};
  end

endmodule
