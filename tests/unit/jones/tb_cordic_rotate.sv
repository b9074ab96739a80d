// ----------------------------------------------------------------------
// tb_cordic_rotate.sv   Vector testbench of jma_cordic_rotate
// ----------------------------------------------------------------------

module tb_cordic_rotate;

  parameter int IN_BITS    = 18;
  parameter int OUT_BITS   = IN_BITS + 2;
  parameter int ITERATIONS = 2;

  localparam int WIDTH    = IN_BITS + 20 + 2 * OUT_BITS;
  localparam int LATENCY  = (15 + ITERATIONS - 1) / ITERATIONS;
  localparam int CAPACITY = 1 << 13;

  logic                       clk;
  logic signed [IN_BITS-1:0]  x;
  logic signed [19:0]         angle;
  logic signed [OUT_BITS-1:0] x_out;
  logic signed [OUT_BITS-1:0] y_out;

  jma_cordic_rotate #(
    .IN_BITS    (IN_BITS),
    .WIDTH      (OUT_BITS),
    .ITERATIONS (ITERATIONS)
  ) u_dut (
    .clk   (clk),
    .x     (x),
    .angle (angle),
    .x_out (x_out),
    .y_out (y_out)
  );

  logic [WIDTH-1:0] vectors [CAPACITY];
  logic [WIDTH-1:0] vector;
  int               count;
  int               errors;
  int               handle;
  string            file;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors= file");
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", file);
    end
    count = 0;
    while (count < CAPACITY && $fscanf(handle, "%h", vectors[count]) == 1) begin
      count++;
    end
    $fclose(handle);
    errors = 0;
    x = '0;
    angle = '0;
    for (int index = 0; index < count + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY) begin
        vector = vectors[index-LATENCY];
        if ({y_out, x_out} !== vector[WIDTH-1:IN_BITS+20]) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH rotate(%0d, %0d) gave (%0d, %0d)", $signed(vector[IN_BITS-1:0]),
                     $signed(vector[IN_BITS+19:IN_BITS]), x_out, y_out);
          end
        end
      end
      if (index < count) begin
        x = vectors[index][IN_BITS-1:0];
        angle = vectors[index][IN_BITS+19:IN_BITS];
      end
    end
    if (count == 0 || errors != 0) begin
      $error("rotate IN%0d OUT%0d I%0d: %0d of %0d vectors failed", IN_BITS, OUT_BITS, ITERATIONS, errors, count);
    end else begin
      $display("rotate IN%0d OUT%0d I%0d: %0d vectors passed", IN_BITS, OUT_BITS, ITERATIONS, count);
    end
    $finish;
  end

endmodule
