// ----------------------------------------------------------------------
// tb_fft_pipe.sv   Frame testbench of jma_fft_pipe
// ----------------------------------------------------------------------

module tb_fft_pipe;

  import jma_pkg::*;

  localparam int WIDTH    = 6 + 2 * BIN_BITS + 2 * TAP_BITS;
  localparam int CAPACITY = 1 << 16;

  logic                       clk;
  logic                       gated_clk;
  logic                       gate_open;
  logic                       rst;
  logic                       in_valid;
  logic                       in_first;
  logic signed [TAP_BITS-1:0] in_re;
  logic signed [TAP_BITS-1:0] in_im;
  logic                       out_valid;
  logic [5:0]                 out_bin;
  logic                       out_last;
  logic signed [BIN_BITS-1:0] out_re;
  logic signed [BIN_BITS-1:0] out_im;
  logic                       busy;

  jma_fft_pipe u_dut (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_bin   (out_bin),
    .out_last  (out_last),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      (busy)
  );

  // Clock gate as the top builds it, enable = rst | busy. With +gate=0
  // the clock runs freely.
  int gate;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_latch begin
    if (!clk) begin
      gate_open = (gate == 0) || rst || busy;
    end
  end

  assign gated_clk = clk & gate_open;

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [WIDTH-1:0] vectors [CAPACITY];
  logic [7:0]       gaps [4096];
  int               frames;
  int               seed;
  string            vector_file;
  string            gap_file;

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("gaps=%s", gap_file)) begin
      $fatal(1, "no +gaps= file");
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      $fatal(1, "no +frames= value");
    end
    if (!$value$plusargs("gate=%d", gate)) begin
      gate = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(vector_file, vectors, 0, 64 * frames - 1);
    $readmemh(gap_file, gaps, 0, frames - 1);
  end

  // ----------------------------------------------------------------------
  // Cycle count and frame starts
  // ----------------------------------------------------------------------

  longint cycle;
  longint starts [$];

  initial begin
    cycle = 0;
  end

  // The in_first cycle counts as cycle 0 of its frame
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid && in_first) begin
      starts.push_back(cycle);
    end
  end

  // ----------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------

  logic driving_done;

  initial begin
    driving_done = 1'b0;
    rst = 1'b1;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_re = '0;
    in_im = '0;
    repeat (8) @(negedge clk);
    rst = 1'b0;

    for (int frame = 0; frame < frames; frame++) begin
      // Gap with garbage on the data inputs
      for (int idle = 0; idle < gaps[frame]; idle++) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        in_re = TAP_BITS'($urandom);
        in_im = TAP_BITS'($urandom);
      end
      for (int sample = 0; sample < 64; sample++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_first = (sample == 0);
        {in_im, in_re} = vectors[64*frame + sample][2*TAP_BITS-1:0];
      end
    end

    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    driving_done = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Monitor
  // ----------------------------------------------------------------------

  int     outputs;
  int     errors;
  int     latency_checks;
  longint started;
  logic [WIDTH-1:0] expected;

  initial begin
    outputs = 0;
    errors = 0;
    latency_checks = 0;
  end

  initial forever begin
    @(posedge clk);
    #1;
    if (!rst && $isunknown({out_valid, out_last, out_bin, busy})) begin
      errors++;
      $display("UNKNOWN control output at cycle %0d", cycle);
    end
    if (!rst && out_valid) begin
      expected = vectors[outputs];
      if (outputs >= 64 * frames) begin
        errors++;
        $display("EXTRA output at cycle %0d", cycle);
      end else if ({out_bin, out_im, out_re} !== expected[WIDTH-1:2*TAP_BITS]
                   || out_last !== (outputs % 64 == 63)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH frame %0d position %0d: got bin %0d (%0d, %0d) last %b, expected bin %0d (%0d, %0d)",
                   outputs / 64, outputs % 64, out_bin, out_re, out_im, out_last,
                   expected[WIDTH-1 -: 6],
                   $signed(expected[2*TAP_BITS +: BIN_BITS]),
                   $signed(expected[2*TAP_BITS+BIN_BITS +: BIN_BITS]));
        end
      end
      if (outputs % 64 == 0) begin
        started = starts.pop_front();
        if (cycle - started != longint'(FFT_LATENCY)) begin
          errors++;
          $display("LATENCY frame %0d: %0d cycles, expected %0d", outputs / 64, cycle - started, FFT_LATENCY);
        end
        latency_checks++;
      end
      outputs++;
    end
  end

  // ----------------------------------------------------------------------
  // End of test
  // ----------------------------------------------------------------------

  initial begin
    wait (driving_done);
    repeat (FFT_LATENCY + 200) @(posedge clk);
    if (busy) begin
      errors++;
      $display("BUSY still asserted after the last frame drained");
    end
    if (outputs != 64 * frames || latency_checks != frames) begin
      errors++;
      $display("COUNT %0d outputs, %0d frames timed, expected %0d and %0d", outputs, latency_checks, 64 * frames, frames);
    end
    if (errors != 0) begin
      $error("fft gate %0d: %0d errors in %0d frames", gate, errors, frames);
    end else begin
      $display("fft gate %0d: %0d frames, %0d bins passed", gate, frames, outputs);
    end
    $finish;
  end

endmodule
