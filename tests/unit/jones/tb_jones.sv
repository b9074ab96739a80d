// ----------------------------------------------------------------------
// tb_jones.sv   Vector testbench of jma_jones on a gated clock
// ----------------------------------------------------------------------

module tb_jones;

  localparam int WIDTH    = 212;
  localparam int CAPACITY = 1 << 14;
  localparam int LATENCY  = jma_pkg::JONES_LATENCY;
  localparam int EARLY    = jma_pkg::JONES_EARLY_LATENCY;
  localparam int OUT_LSB  = 120;

  logic               clk;
  logic               rst;
  logic               gate_enable;
  logic               gated_clk;
  logic               in_valid;
  logic [5:0]         in_bin;
  logic               in_first;
  logic signed [13:0] a_re;
  logic signed [13:0] a_im;
  logic signed [13:0] b_re;
  logic signed [13:0] b_im;
  logic signed [13:0] c_re;
  logic signed [13:0] c_im;
  logic signed [13:0] d_re;
  logic signed [13:0] d_im;
  logic               det_valid;
  logic [5:0]         det_bin;
  logic               det_first;
  logic               det_last;
  logic signed [21:0] det_re;
  logic signed [21:0] det_im;
  logic [15:0]        det_ld;
  logic               out_valid;
  logic [5:0]         out_bin;
  logic               out_first;
  logic               out_last;
  logic [15:0]        out_pdl;
  logic [15:0]        out_dgd;
  logic               busy;

  jma_jones u_dut (
    .clk        (gated_clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_bin     (in_bin),
    .in_first   (in_first),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .c_re       (c_re),
    .c_im       (c_im),
    .d_re       (d_re),
    .d_im       (d_im),
    .det_valid  (det_valid),
    .det_bin    (det_bin),
    .det_first  (det_first),
    .det_last   (det_last),
    .det_re     (det_re),
    .det_im     (det_im),
    .det_ld     (det_ld),
    .out_valid  (out_valid),
    .out_bin    (out_bin),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_pdl    (out_pdl),
    .out_dgd    (out_dgd),
    .busy       (busy)
  );

  // ----------------------------------------------------------------------
  // Clock, and a clock gate opened by reset or busy as at the top
  // ----------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_latch begin
    if (!clk) begin
      gate_enable = rst | busy;
    end
  end

  assign gated_clk = clk & gate_enable;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [WIDTH-1:0] vectors [CAPACITY];
  int               count;
  int               handle;
  string            file;
  int               seed;

  logic [WIDTH-1:0] expected [$];
  longint           sent_cycle [$];
  logic [WIDTH-1:0] early_expected [$];
  longint           early_sent_cycle [$];
  longint           cycle;
  int               checked;
  int               early_checked;
  int               errors;
  int               dropped;
  int               early_dropped;
  int               pushed;
  bit               check_dgd;

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  task automatic report(input string what, input logic [WIDTH-1:0] vector, input longint got, input longint want);
    errors++;
    if (errors < 20) begin
      $display("MISMATCH bin %0d (f mod 64) %s: got %0h expected %0h", vector[5:0], what, got, want);
    end
  endtask

  // ----------------------------------------------------------------------
  // Early bundle check, every field of every bin
  // ----------------------------------------------------------------------

  logic [WIDTH-1:0] early_vector;
  longint           early_sent;

  always @(negedge clk) begin
    if (!rst && det_valid) begin
      if (early_expected.size() == 0) begin
        errors++;
        $display("MISMATCH early output without an input at cycle %0d", cycle);
      end else begin
        early_vector = early_expected.pop_front();
        early_sent = early_sent_cycle.pop_front();
        if (cycle - early_sent != longint'(EARLY)) begin
          report("early latency", early_vector, cycle - early_sent, longint'(EARLY));
        end
        if (det_bin !== early_vector[5:0]) begin
          report("det bin", early_vector, longint'(det_bin), longint'(early_vector[5:0]));
        end
        if (det_first !== early_vector[6]) begin
          report("det first", early_vector, longint'(det_first), longint'(early_vector[6]));
        end
        if (det_last !== (early_vector[5:0] == 6'd31)) begin
          report("det last", early_vector, longint'(det_last), longint'(early_vector[5:0] == 6'd31));
        end
        if (det_re !== early_vector[OUT_LSB+32 +: 22]) begin
          report("det re", early_vector, longint'(det_re), longint'(early_vector[OUT_LSB+32 +: 22]));
        end
        if (det_im !== early_vector[OUT_LSB+54 +: 22]) begin
          report("det im", early_vector, longint'(det_im), longint'(early_vector[OUT_LSB+54 +: 22]));
        end
        if (det_ld !== early_vector[OUT_LSB+76 +: 16]) begin
          report("ld", early_vector, longint'(det_ld), longint'(early_vector[OUT_LSB+76 +: 16]));
        end
        early_checked++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Late bundle check, every field of every bin
  // ----------------------------------------------------------------------

  logic [WIDTH-1:0] vector;
  longint           sent;

  always @(negedge clk) begin
    if (!rst && out_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("MISMATCH output without an input at cycle %0d", cycle);
      end else begin
        vector = expected.pop_front();
        sent = sent_cycle.pop_front();
        if (cycle - sent != longint'(LATENCY)) begin
          report("latency", vector, cycle - sent, longint'(LATENCY));
        end
        if (out_bin !== vector[5:0]) begin
          report("bin", vector, longint'(out_bin), longint'(vector[5:0]));
        end
        if (out_first !== vector[6]) begin
          report("first", vector, longint'(out_first), longint'(vector[6]));
        end
        if (out_last !== (vector[5:0] == 6'd31)) begin
          report("last", vector, longint'(out_last), longint'(vector[5:0] == 6'd31));
        end
        if (out_pdl !== vector[OUT_LSB +: 16]) begin
          report("pdl", vector, longint'(out_pdl), longint'(vector[OUT_LSB +: 16]));
        end
        if (check_dgd && out_dgd !== vector[OUT_LSB+16 +: 16]) begin
          report("dgd", vector, longint'(out_dgd), longint'(vector[OUT_LSB+16 +: 16]));
        end
        checked++;
      end
    end
    if (!rst && !busy && expected.size() != 0 && sent_cycle[0] < cycle) begin
      errors++;
      $display("MISMATCH busy low with a bin in flight at cycle %0d", cycle);
    end
  end

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  task automatic drive_idle();
    in_valid = 1'b0;
    in_first = 1'b0;
    in_bin = 6'($urandom());
    {a_re, a_im, b_re, b_im, c_re, c_im, d_re, d_im} = 112'({$urandom(), $urandom(), $urandom(), $urandom()});
  endtask

  task automatic drive_bin(input logic [WIDTH-1:0] word);
    in_valid = 1'b1;
    in_bin = word[5:0];
    in_first = word[6];
    a_re = word[8 +: 14];
    a_im = word[22 +: 14];
    b_re = word[36 +: 14];
    b_im = word[50 +: 14];
    c_re = word[64 +: 14];
    c_im = word[78 +: 14];
    d_re = word[92 +: 14];
    d_im = word[106 +: 14];
  endtask

  int passes;
  int reset_pass;

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    check_dgd = !$test$plusargs("no_dgd");
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", file);
    end
    count = 0;
    while (count < CAPACITY && $fscanf(handle, "%h", vectors[count]) == 1) begin
      count++;
    end
    $fclose(handle);
    passes = count / 64;
    reset_pass = passes / 2;

    checked = 0;
    early_checked = 0;
    errors = 0;
    dropped = 0;
    early_dropped = 0;
    pushed = 0;
    rst = 1'b1;
    drive_idle();
    repeat (8) @(negedge clk);
    rst = 1'b0;

    for (int pass = 0; pass < passes; pass++) begin
      // Gaps between passes, often none
      repeat ($urandom_range(0, 3) == 0 ? $urandom_range(1, 2 * LATENCY) : 0) begin
        @(negedge clk);
        drive_idle();
      end
      for (int bin = 0; bin < 64; bin++) begin
        @(negedge clk);
        drive_bin(vectors[64 * pass + bin]);
        expected.push_back(vectors[64 * pass + bin]);
        sent_cycle.push_back(cycle);
        early_expected.push_back(vectors[64 * pass + bin]);
        early_sent_cycle.push_back(cycle);
        pushed++;
      end

      // A reset in mid-traffic drops every bin in flight, and that pass
      // is sent again afterwards.
      if (pass == reset_pass) begin
        @(negedge clk);
        drive_idle();
        repeat ($urandom_range(1, LATENCY - 2)) @(negedge clk);
        rst = 1'b1;
        repeat (2) @(negedge clk);
        rst = 1'b0;
        dropped += expected.size();
        expected.delete();
        sent_cycle.delete();
        early_dropped += early_expected.size();
        early_expected.delete();
        early_sent_cycle.delete();
        pass--;
        reset_pass = -1;
      end
    end
    @(negedge clk);
    drive_idle();
    repeat (LATENCY + 8) @(negedge clk);

    if (busy) begin
      errors++;
      $display("MISMATCH busy still high after the last bin");
    end
    if (expected.size() != 0 || checked != pushed - dropped) begin
      errors++;
      $display("MISMATCH %0d bins checked of %0d sent", checked, pushed - dropped);
    end
    if (early_expected.size() != 0 || early_checked != pushed - early_dropped) begin
      errors++;
      $display("MISMATCH %0d early bins checked of %0d sent", early_checked, pushed - early_dropped);
    end
    if (count == 0 || errors != 0) begin
      $error("jones: %0d errors over %0d bins", errors, checked);
    end else begin
      $display("jones: %0d bins of %0d passes passed, %0d dropped by reset, latencies %0d and %0d", checked, passes,
               dropped, EARLY, LATENCY);
    end
    $finish;
  end

endmodule
