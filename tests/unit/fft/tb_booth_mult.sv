// ----------------------------------------------------------------------
// tb_booth_mult.sv   Vector testbench of jma_booth_mult
// ----------------------------------------------------------------------

module tb_booth_mult;

  parameter int TERMS  = 1;
  parameter int A_BITS = 4;
  parameter int B_BITS = 4;
  parameter int NEGATE = 0;
  parameter int P_BITS = 8;

  localparam int WIDTH    = TERMS * (A_BITS + B_BITS) + P_BITS;
  localparam int CAPACITY = 1 << 16;

  logic                     clk;
  logic                     enable;
  logic [TERMS*A_BITS-1:0]  a;
  logic [TERMS*B_BITS-1:0]  b;
  logic signed [P_BITS-1:0] p;

  jma_booth_mult #(
    .TERMS  (TERMS),
    .A_BITS (A_BITS),
    .B_BITS (B_BITS),
    .NEGATE (NEGATE[TERMS-1:0]),
    .P_BITS (P_BITS)
  ) u_dut (
    .clk    (clk),
    .enable (enable),
    .a      (a),
    .b      (b),
    .p      (p)
  );

  logic [WIDTH-1:0]  vectors [CAPACITY];
  logic [P_BITS-1:0] expect_stage;
  logic              valid_stage;
  int                count;
  int                index;
  int                checked;
  int                errors;
  int                seed;
  string             file;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Stimulus with random stalls, product of the previous enabled cycle
  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count= value");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(file, vectors, 0, count - 1);

    index = 0;
    checked = 0;
    errors = 0;
    enable = 1'b0;
    a = '0;
    b = '0;
    valid_stage = 1'b0;

    while (checked < count) begin
      @(negedge clk);
      if (index < count) begin
        a = vectors[index][TERMS*A_BITS-1:0];
        b = vectors[index][TERMS*(A_BITS+B_BITS)-1:TERMS*A_BITS];
      end
      enable = ($urandom_range(0, 3) != 0);
      @(posedge clk);
      #1;
      if (enable) begin
        if (valid_stage) begin
          if (p !== expect_stage) begin
            errors++;
            if (errors < 10) begin
              $display("MISMATCH vector %0d: got %h expected %h", checked, p, expect_stage);
            end
          end
          checked++;
        end
        expect_stage = vectors[index][WIDTH-1:TERMS*(A_BITS+B_BITS)];
        valid_stage = (index < count);
        index++;
      end
    end

    if (errors != 0) begin
      $error("booth T%0d A%0d B%0d N%0d P%0d: %0d of %0d vectors failed", TERMS, A_BITS, B_BITS, NEGATE, P_BITS, errors, checked);
    end else begin
      $display("booth T%0d A%0d B%0d N%0d P%0d: %0d vectors passed", TERMS, A_BITS, B_BITS, NEGATE, P_BITS, checked);
    end
    $finish;
  end

endmodule
