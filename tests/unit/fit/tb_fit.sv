// ----------------------------------------------------------------------
// tb_fit.sv   Pass testbench of jma_fit behind a gated clock
// ----------------------------------------------------------------------

module tb_fit;

  import jma_pkg::*;

  localparam int WIDTH    = 128;
  localparam int CAPACITY = 4096;
  localparam int BINS     = 64;
  localparam int LINES    = BINS + 1;
  localparam int FIT_WAIT = 64;

  // ----------------------------------------------------------------------
  // Clocks and the unit
  // ----------------------------------------------------------------------

  logic clk;
  logic gclk;
  logic gate_enable;
  logic rst;

  logic               in_valid;
  logic               in_first;
  logic               in_last;
  logic [5:0]         in_bin;
  logic signed [21:0] in_det_re;
  logic signed [21:0] in_det_im;
  logic [15:0]        in_ld;
  logic [15:0]        in_step;
  logic               out_valid;
  logic               out_first;
  logic               out_last;
  logic [5:0]         out_bin;
  logic [15:0]        out_phase;
  logic [15:0]        out_ld;
  logic signed [23:0] out_unwrap;
  logic               fit_valid;
  logic signed [31:0] fit_c1;
  logic signed [31:0] fit_c2;
  logic signed [31:0] fit_n2;
  logic [15:0]        fit_ld_mean;
  logic               busy;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Integrated clock gate: the enable is latched while the clock is low,
  // and the top enables the unit on busy or reset
  always_latch begin
    if (!clk) begin
      gate_enable = busy | rst;
    end
  end

  assign gclk = clk & gate_enable;

  jma_fit u_dut (
    .clk         (gclk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_bin      (in_bin),
    .in_det_re   (in_det_re),
    .in_det_im   (in_det_im),
    .in_ld       (in_ld),
    .in_step     (in_step),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_bin     (out_bin),
    .out_phase   (out_phase),
    .out_ld      (out_ld),
    .out_unwrap  (out_unwrap),
    .fit_valid   (fit_valid),
    .fit_c1      (fit_c1),
    .fit_c2      (fit_c2),
    .fit_n2      (fit_n2),
    .fit_ld_mean (fit_ld_mean),
    .busy        (busy)
  );

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [WIDTH-1:0] vectors [CAPACITY];
  int               passes;
  string            file;
  string            mode;
  int               seed;

  function automatic logic [WIDTH-1:0] bin_word(int pass, int index);
    return vectors[1 + pass * LINES + 1 + index];
  endfunction

  function automatic logic [WIDTH-1:0] pass_word(int pass);
    return vectors[1 + pass * LINES];
  endfunction

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int cycle;
  int errors;
  int bins_checked;
  int fits_checked;
  int driven_pass  [$];
  int driven_index [$];
  int driven_cycle [$];
  int ended_pass   [$];
  int ended_cycle  [$];
  int passes_started;
  int bins_lost;
  int bins_driven;
  int fits_lost;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic observe();
    int               pass;
    int               index;
    int               start;
    logic [WIDTH-1:0] word;

    if ($isunknown({out_valid, fit_valid})) begin
      fail("unknown valid output");
      return;
    end

    if (out_valid) begin
      if (driven_pass.size() == 0) begin
        fail("bin out with none in flight");
      end else begin
        pass = driven_pass.pop_front();
        index = driven_index.pop_front();
        start = driven_cycle.pop_front();
        word = bin_word(pass, index);
        bins_checked++;
        if (cycle - start != FIT_LATENCY) begin
          fail($sformatf("pass %0d bin %0d after %0d cycles", pass, index, cycle - start));
        end
        if (out_first !== (index == 0) || out_last !== (index == BINS - 1)) begin
          fail($sformatf("pass %0d bin %0d first %b last %b", pass, index, out_first, out_last));
        end
        if (out_bin !== word[105:100] || out_ld !== word[59:44]) begin
          fail($sformatf("pass %0d bin %0d bin %h ld %h, expected %h %h", pass, index,
                         out_bin, out_ld, word[105:100], word[59:44]));
        end
        if (out_phase !== word[75:60] || out_unwrap !== word[99:76]) begin
          fail($sformatf("pass %0d bin %0d phase %h unwrap %h, expected %h %h", pass, index,
                         out_phase, out_unwrap, word[75:60], word[99:76]));
        end
        if (out_last) begin
          ended_pass.push_back(pass);
          ended_cycle.push_back(cycle);
        end
      end
    end

    if (ended_pass.size() != 0 && cycle - ended_cycle[0] > FIT_WAIT) begin
      fail($sformatf("pass %0d fit missing %0d cycles after its last bin", ended_pass[0], FIT_WAIT));
      void'(ended_pass.pop_front());
      void'(ended_cycle.pop_front());
    end

    if (fit_valid) begin
      if (ended_pass.size() == 0) begin
        fail("fit strobe with no pass ended");
      end else begin
        pass = ended_pass.pop_front();
        void'(ended_cycle.pop_front());
        word = pass_word(pass);
        fits_checked++;
        if (fit_c1 !== word[47:16] || fit_c2 !== word[79:48] || fit_n2 !== word[111:80]
            || fit_ld_mean !== word[127:112]) begin
          fail($sformatf("pass %0d fit c1 %h c2 %h n2 %h ld_mean %h, expected %h %h %h %h", pass,
                         fit_c1, fit_c2, fit_n2, fit_ld_mean,
                         word[47:16], word[79:48], word[111:80], word[127:112]));
        end
      end
    end
  endtask

  // busy is sampled as the gate latches it: with work anywhere it must be
  // high, and with none it must be low so that the gate closes
  task automatic check_busy();
    logic work;
    work = in_valid || fit_valid || driven_pass.size() != 0 || ended_pass.size() != 0;
    if ($isunknown(busy)) begin
      fail("unknown busy");
    end else if (work && !busy) begin
      fail("busy low with work in the unit");
    end else if (!work && busy) begin
      fail("busy high in an idle unit");
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------------

  task automatic drive_idle();
    in_valid = 1'b0;
    in_first = 1'bx;
    in_last = 1'bx;
    in_bin = 'x;
    in_det_re = 'x;
    in_det_im = 'x;
    in_ld = 'x;
    in_step = 'x;
  endtask

  task automatic drive_bin(int pass, int index);
    logic [WIDTH-1:0] word;
    logic [WIDTH-1:0] header;
    word = bin_word(pass, index);
    header = pass_word(pass);
    in_valid = 1'b1;
    in_first = (index == 0);
    in_last = (index == BINS - 1);
    in_bin = word[105:100];
    in_det_re = word[21:0];
    in_det_im = word[43:22];
    in_ld = word[59:44];
    in_step = header[15:0];
    driven_pass.push_back(pass);
    driven_index.push_back(index);
    driven_cycle.push_back(cycle);
    bins_driven++;
    if (index == 0) begin
      passes_started++;
    end
  endtask

  // A core reset in the middle of a pass drops every bin and fit in
  // flight, and the passes after it must come out exact
  task automatic reset_unit();
    rst = 1'b1;
    drive_idle();
    bins_lost = bins_driven - bins_checked;
    fits_lost = passes_started - fits_checked;
    driven_pass.delete();
    driven_index.delete();
    driven_cycle.delete();
    ended_pass.delete();
    ended_cycle.delete();
    repeat (32) begin
      step_cycle();
    end
    rst = 1'b0;
  endtask

  function automatic int gap_before(int pass);
    if (mode == "burst" || mode == "reset") begin
      return (pass == 0) ? 3 : 0;
    end else if (mode == "gaps") begin
      return 100 + $urandom_range(0, 100);
    end
    case ($urandom_range(0, 5))
      0: return 0;
      1: return 1;
      2: return 2;
      3: return 5;
      4: return 13;
      default: return 70;
    endcase
  endfunction

  task automatic step_cycle();
    @(negedge clk);
    cycle++;
    if (!rst) begin
      observe();
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", file)) begin
      $fatal(1, "no +vectors= file");
    end
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "burst";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh(file, vectors);
    passes = int'(vectors[0]);
    if (passes < 1 || 1 + passes * LINES > CAPACITY) begin
      $fatal(1, "bad pass count %0d in %s", passes, file);
    end

    cycle = 0;
    errors = 0;
    bins_checked = 0;
    fits_checked = 0;
    passes_started = 0;
    bins_lost = 0;
    bins_driven = 0;
    fits_lost = 0;
    // Reset as long as the core reset's minimum, which also fills the
    // history of the unit's latency assertions
    rst = 1'b1;
    drive_idle();
    repeat (32) begin
      step_cycle();
    end
    rst = 1'b0;

    for (int pass = 0; pass < passes; pass++) begin
      repeat (gap_before(pass)) begin
        step_cycle();
        drive_idle();
        #1;
        check_busy();
      end
      for (int index = 0; index < BINS; index++) begin
        step_cycle();
        if (mode == "reset" && pass % 3 == 1 && index == 20) begin
          reset_unit();
          break;
        end
        drive_bin(pass, index);
        #1;
        check_busy();
      end
    end
    repeat (FIT_LATENCY + FIT_WAIT + 40) begin
      step_cycle();
      drive_idle();
      #1;
      check_busy();
    end

    if (bins_checked + bins_lost != bins_driven || fits_checked + fits_lost != passes_started) begin
      fail($sformatf("%0d + %0d lost of %0d bins and %0d + %0d lost of %0d fits seen", bins_checked,
                     bins_lost, bins_driven, fits_checked, fits_lost, passes_started));
    end
    if (errors != 0) begin
      $error("fit %s %s: %0d errors", file, mode, errors);
    end else begin
      $display("fit %s %s: %0d passes, %0d bins and %0d fits passed", file, mode, passes,
               bins_checked, fits_checked);
    end
    $finish;
  end

endmodule
