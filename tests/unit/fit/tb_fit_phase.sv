// ----------------------------------------------------------------------
// tb_fit_phase.sv   Vector testbench of the fit's determinant phase
// ----------------------------------------------------------------------

module tb_fit_phase;

  localparam int WIDTH    = 60;
  localparam int CAPACITY = 1 << 18;

  logic               clk;
  logic               rst;
  logic               in_valid;
  logic               in_first;
  logic [15:0]        in_ld;
  logic signed [21:0] in_det_re;
  logic signed [21:0] in_det_im;
  logic               phase_valid;
  logic               phase_first;
  logic [15:0]        phase_ld;
  logic [15:0]        phase;
  logic               busy;

  jma_fit_phase u_dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_ld       (in_ld),
    .in_det_re   (in_det_re),
    .in_det_im   (in_det_im),
    .phase_valid (phase_valid),
    .phase_first (phase_first),
    .phase_ld    (phase_ld),
    .phase       (phase),
    .busy        (busy)
  );

  logic [WIDTH-1:0] vectors [CAPACITY];
  int               count;
  int               checked;
  int               errors;
  int               pending [$];
  string            file;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // One determinant per cycle, each checked where its valid flag comes
  // out, with its index carried as ld
  always @(negedge clk) begin
    if (!rst && phase_valid) begin
      check();
    end
  end

  task automatic check();
    int               index;
    logic [WIDTH-1:0] word;
    if (pending.size() == 0) begin
      errors++;
      $display("MISMATCH phase out with none in flight");
      return;
    end
    index = pending.pop_front();
    word = vectors[index];
    checked++;
    if (phase !== word[59:44] || phase_ld !== 16'(index) || phase_first !== (index == 0)) begin
      errors++;
      if (errors < 10) begin
        $display("MISMATCH vector %0d det %0d %0d: phase %h ld %h, expected %h %h", index,
                 signed'(word[21:0]), signed'(word[43:22]), phase, phase_ld, word[59:44], 16'(index));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count= value");
    end
    $readmemh(file, vectors, 0, count - 1);

    checked = 0;
    errors = 0;
    // Reset as long as the core reset's minimum
    rst = 1'b1;
    in_valid = 1'b0;
    repeat (32) @(negedge clk);
    rst = 1'b0;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = (index == 0);
      in_ld = 16'(index);
      in_det_re = vectors[index][21:0];
      in_det_im = vectors[index][43:22];
      pending.push_back(index);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'bx;
    in_ld = 'x;
    in_det_re = 'x;
    in_det_im = 'x;
    repeat (40) @(negedge clk);

    if (errors != 0 || checked != count || busy !== 1'b0) begin
      $error("phase %s: %0d of %0d vectors failed, busy %b", file, errors, checked, busy);
    end else begin
      $display("phase %s: %0d vectors passed", file, checked);
    end
    $finish;
  end

endmodule
