// ----------------------------------------------------------------------
// jma_bitlen.sv   Bit length of an unsigned word
// ----------------------------------------------------------------------

module jma_bitlen #(
  parameter int BITS        = 32,
  parameter int LENGTH_BITS = $clog2(BITS + 1)
) (
  input  logic [BITS-1:0]        value,
  output logic [LENGTH_BITS-1:0] length
);

  localparam int LEVELS = $clog2(BITS);
  localparam int LEAVES = 1 << LEVELS;

  logic [LEAVES-1:0] padded;
  logic              found    [LEVELS+1][LEAVES];
  logic [LEVELS-1:0] position [LEVELS+1][LEAVES];

  assign padded = LEAVES'(value);

  // Leading-one tree, upper half wins
  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      found[0][leaf] = padded[leaf];
      position[0][leaf] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int node = 0; node < LEAVES; node++) begin
        if (node < (LEAVES >> level)) begin
          found[level][node] = found[level-1][2*node+1] | found[level-1][2*node];
          position[level][node] = found[level-1][2*node+1] ? position[level-1][2*node+1] : position[level-1][2*node];
          position[level][node][level-1] = found[level-1][2*node+1];
        end else begin
          found[level][node] = 1'b0;
          position[level][node] = '0;
        end
      end
    end
  end

  assign length = found[LEVELS][0] ? LENGTH_BITS'(position[LEVELS][0]) + LENGTH_BITS'(1) : '0;

endmodule
