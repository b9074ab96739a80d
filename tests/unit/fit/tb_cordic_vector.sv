// ----------------------------------------------------------------------
// tb_cordic_vector.sv   Vector testbench of jma_cordic_vector
// ----------------------------------------------------------------------

module tb_cordic_vector;

  parameter int IN_BITS = 18;

  localparam int WIDTH    = 3 * IN_BITS + 22;
  localparam int CAPACITY = 1 << 17;
  localparam int LATENCY  = jma_pkg::CORDIC_VECTOR_LATENCY;

  logic                      clk;
  logic signed [IN_BITS-1:0] x;
  logic signed [IN_BITS-1:0] y;
  logic [19:0]               angle;
  logic [IN_BITS+1:0]        magnitude;

  jma_cordic_vector #(
    .IN_BITS (IN_BITS)
  ) u_dut (
    .clk       (clk),
    .x         (x),
    .y         (y),
    .angle     (angle),
    .magnitude (magnitude)
  );

  logic [WIDTH-1:0] vectors [CAPACITY];
  int               count;
  int               cycle;
  int               checked;
  int               errors;
  string            file;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // One vector per cycle, each checked LATENCY cycles after it is applied
  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count= value");
    end
    if (LATENCY < 1) begin
      $fatal(1, "CORDIC_VECTOR_LATENCY is %0d", LATENCY);
    end
    $readmemh(file, vectors, 0, count - 1);

    checked = 0;
    errors = 0;
    for (cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      if (cycle < count) begin
        x = vectors[cycle][IN_BITS-1:0];
        y = vectors[cycle][2*IN_BITS-1:IN_BITS];
      end else begin
        x = 'x;
        y = 'x;
      end
    end

    if (errors != 0 || checked != count) begin
      $error("cordic IN_BITS %0d: %0d of %0d vectors failed", IN_BITS, errors, checked);
    end else begin
      $display("cordic IN_BITS %0d latency %0d: %0d vectors passed", IN_BITS, LATENCY, checked);
    end
    $finish;
  end

  task automatic check(int index);
    logic [19:0]        expect_angle;
    logic [IN_BITS+1:0] expect_magnitude;
    expect_angle = vectors[index][2*IN_BITS+19:2*IN_BITS];
    expect_magnitude = vectors[index][WIDTH-1:2*IN_BITS+20];
    checked++;
    if (angle !== expect_angle || magnitude !== expect_magnitude) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH vector %0d x %0d y %0d: angle %h magnitude %h, expected %h %h",
                 index, signed'(vectors[index][IN_BITS-1:0]),
                 signed'(vectors[index][2*IN_BITS-1:IN_BITS]),
                 angle, magnitude, expect_angle, expect_magnitude);
      end
    end
  endtask

endmodule
