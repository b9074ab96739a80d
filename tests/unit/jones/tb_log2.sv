// ----------------------------------------------------------------------
// tb_log2.sv   Vector testbench of jma_log2
// ----------------------------------------------------------------------

module tb_log2;

  parameter int IN_BITS = 17;

  localparam int TOP_BITS = $clog2(IN_BITS);
  localparam int OUT_BITS = TOP_BITS + 10;
  localparam int WIDTH    = IN_BITS + 16;
  localparam int LATENCY  = jma_pkg::LOG2_LATENCY;
  localparam int CAPACITY = 1 << 13;

  logic                clk;
  logic [IN_BITS-1:0]  value;
  logic [OUT_BITS-1:0] log;

  jma_log2 #(
    .IN_BITS (IN_BITS)
  ) u_dut (
    .clk   (clk),
    .value (value),
    .log   (log)
  );

  logic [WIDTH-1:0] vectors [CAPACITY];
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
    value = '0;
    for (int index = 0; index < count + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY) begin
        if (16'(log) !== vectors[index-LATENCY][WIDTH-1:IN_BITS]) begin
          errors++;
          if (errors < 10) begin
            $display("MISMATCH log2(%0d) gave %0d expected %0d", vectors[index-LATENCY][IN_BITS-1:0], log,
                     vectors[index-LATENCY][WIDTH-1:IN_BITS]);
          end
        end
      end
      if (index < count) begin
        value = vectors[index][IN_BITS-1:0];
      end
    end
    if (count == 0 || errors != 0) begin
      $error("log2 IN%0d: %0d of %0d vectors failed", IN_BITS, errors, count);
    end else begin
      $display("log2 IN%0d: %0d vectors passed", IN_BITS, count);
    end
    $finish;
  end

endmodule
