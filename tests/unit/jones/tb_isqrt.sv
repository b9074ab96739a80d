// ----------------------------------------------------------------------
// tb_isqrt.sv   Exhaustive and random testbench of jma_isqrt
// ----------------------------------------------------------------------

module tb_isqrt;

  parameter int IN_BITS   = 8;
  parameter int ZERO_BITS = 0;
  parameter int DIGITS    = 2;

  localparam int     ROOT_BITS  = (IN_BITS + ZERO_BITS + 1) / 2;
  localparam int     LATENCY    = (ROOT_BITS + DIGITS - 1) / DIGITS;
  localparam bit     EXHAUSTIVE = IN_BITS <= 20;
  localparam longint RANDOM     = 200000;

  logic                 clk;
  logic [IN_BITS-1:0]   value;
  logic [ROOT_BITS-1:0] root;

  jma_isqrt #(
    .IN_BITS   (IN_BITS),
    .ZERO_BITS (ZERO_BITS),
    .DIGITS    (DIGITS)
  ) u_dut (
    .clk   (clk),
    .value (value),
    .root  (root)
  );

  logic [IN_BITS-1:0] sent [64];
  longint             total;
  longint             checked;
  longint             errors;
  longint             radicand;
  longint             low;
  longint             high;
  int                 seed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [IN_BITS-1:0] pick(longint index);
    logic [63:0] word;
    int          root_value;
    if (EXHAUSTIVE) begin
      return IN_BITS'(index);
    end
    // Edges first, then squares and their neighbours, then random words
    case (index)
      0: return '0;
      1: return '1;
      2: return IN_BITS'(1);
      3: return {1'b1, {(IN_BITS-1){1'b0}}};
      default: begin
        word = {$urandom(), $urandom()};
        if (index % 3 == 0) begin
          root_value = $urandom_range(0, (1 << (ROOT_BITS > 30 ? 30 : ROOT_BITS)) - 1);
          word = (64'(root_value) * 64'(root_value)) >> ZERO_BITS;
          word = word - 64'($urandom_range(0, 1));
        end
        return IN_BITS'(word);
      end
    endcase
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    total = EXHAUSTIVE ? (longint'(1) << IN_BITS) : RANDOM;
    checked = 0;
    errors = 0;
    value = '0;
    for (longint index = 0; index < total + longint'(LATENCY); index++) begin
      @(negedge clk);
      if (index >= longint'(LATENCY)) begin
        radicand = longint'(sent[int'((index - longint'(LATENCY)) % 64)]) << ZERO_BITS;
        low = longint'(root) * longint'(root);
        high = (longint'(root) + 1) * (longint'(root) + 1);
        if (!(low <= radicand && radicand < high)) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH isqrt(%0d) gave %0d", radicand, root);
          end
        end
        checked++;
      end
      value = pick(index);
      sent[int'(index % 64)] = value;
    end
    if (errors != 0) begin
      $error("isqrt IN%0d ZERO%0d: %0d of %0d values failed", IN_BITS, ZERO_BITS, errors, checked);
    end else begin
      $display("isqrt IN%0d ZERO%0d DIGITS%0d: %0d values passed", IN_BITS, ZERO_BITS, DIGITS, checked);
    end
    $finish;
  end

endmodule
