// ----------------------------------------------------------------------
// tb_cmult.sv   Vector testbench of jma_cmult
// ----------------------------------------------------------------------

module tb_cmult;

  parameter int A_BITS = 4;
  parameter int B_BITS = 3;
  parameter int P_BITS = 8;

  localparam int WIDTH    = 2 * (A_BITS + B_BITS + P_BITS);
  localparam int CAPACITY = 1 << 15;

  logic                     clk;
  logic                     enable;
  logic signed [A_BITS-1:0] a_re;
  logic signed [A_BITS-1:0] a_im;
  logic signed [B_BITS-1:0] b_re;
  logic signed [B_BITS-1:0] b_im;
  logic signed [P_BITS-1:0] p_re;
  logic signed [P_BITS-1:0] p_im;

  jma_cmult #(
    .A_BITS (A_BITS),
    .B_BITS (B_BITS),
    .P_BITS (P_BITS)
  ) u_dut (
    .clk    (clk),
    .enable (enable),
    .a_re   (a_re),
    .a_im   (a_im),
    .b_re   (b_re),
    .b_im   (b_im),
    .p_re   (p_re),
    .p_im   (p_im)
  );

  logic [WIDTH-1:0]    vectors [CAPACITY];
  logic [2*P_BITS-1:0] expect_stage;
  logic                valid_stage;
  int                  count;
  int                  index;
  int                  checked;
  int                  errors;
  int                  seed;
  string               file;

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
    {b_im, b_re, a_im, a_re} = '0;
    valid_stage = 1'b0;

    while (checked < count) begin
      @(negedge clk);
      if (index < count) begin
        {b_im, b_re, a_im, a_re} = vectors[index][2*(A_BITS+B_BITS)-1:0];
      end
      enable = ($urandom_range(0, 3) != 0);
      @(posedge clk);
      #1;
      if (enable) begin
        if (valid_stage) begin
          if ({p_im, p_re} !== expect_stage) begin
            errors++;
            if (errors < 10) begin
              $display("MISMATCH vector %0d: got %h %h expected %h", checked, p_im, p_re, expect_stage);
            end
          end
          checked++;
        end
        expect_stage = vectors[index][WIDTH-1:2*(A_BITS+B_BITS)];
        valid_stage = (index < count);
        index++;
      end
    end

    if (errors != 0) begin
      $error("cmult A%0d B%0d P%0d: %0d of %0d vectors failed", A_BITS, B_BITS, P_BITS, errors, checked);
    end else begin
      $display("cmult A%0d B%0d P%0d: %0d vectors passed", A_BITS, B_BITS, P_BITS, checked);
    end
    $finish;
  end

endmodule
