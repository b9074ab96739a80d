// ----------------------------------------------------------------------
// tb_bitlen.sv   Exhaustive and random testbench of jma_bitlen
// ----------------------------------------------------------------------

module tb_bitlen;

  parameter int BITS = 16;

  localparam int     LENGTH_BITS = $clog2(BITS + 1);
  localparam bit     EXHAUSTIVE  = BITS <= 20;
  localparam longint RANDOM      = 100000;

  logic [BITS-1:0]        value;
  logic [LENGTH_BITS-1:0] length;

  jma_bitlen #(
    .BITS (BITS)
  ) u_dut (
    .value  (value),
    .length (length)
  );

  longint total;
  longint errors;
  int     expected;
  int     seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    total = EXHAUSTIVE ? (longint'(1) << BITS) : RANDOM;
    errors = 0;
    for (longint index = 0; index < total; index++) begin
      if (EXHAUSTIVE) begin
        value = BITS'(index);
      end else begin
        // Random words cut to a random length, so every length is hit
        value = BITS'({$urandom(), $urandom()}) >> $urandom_range(0, BITS);
      end
      #1;
      expected = 0;
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        if (value[bit_index]) begin
          expected = bit_index + 1;
        end
      end
      if (int'(length) != expected) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH bitlen(%0h) gave %0d expected %0d", value, length, expected);
        end
      end
    end
    if (errors != 0) begin
      $error("bitlen %0d: %0d of %0d values failed", BITS, errors, total);
    end else begin
      $display("bitlen %0d: %0d values passed", BITS, total);
    end
    $finish;
  end

endmodule
