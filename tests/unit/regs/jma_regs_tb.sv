// ----------------------------------------------------------------------
// jma_regs_tb.sv   Unit testbench of the register port and results
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module jma_regs_tb;

  // ----------------------------------------------------------------------
  // Clocks, resets and limits
  // ----------------------------------------------------------------------

  localparam int CLK_HIGH_PS    = 354;
  localparam int CLK_LOW_PS     = 355;
  localparam int CLK_PS         = CLK_HIGH_PS + CLK_LOW_PS;
  localparam int REG_CLK_PS     = 5000;
  localparam int RST_CYCLES     = 32;
  localparam int REG_RST_CYCLES = 4;
  localparam int FFT_PIPES      = 4;
  localparam int CORE_DRIVE_PS  = 60;
  localparam int ACCESS_LIMIT   = 400;
  localparam int WAIT_LIMIT     = 65;
  localparam int REG_LATENCY    = 6;
  localparam int WINDOW_LATENCY = 16;
  localparam int ABORT_OFFSETS  = 56;

  // Register addresses
  localparam logic [9:0] ID             = 10'h000;
  localparam logic [9:0] THR_PDL        = 10'h001;
  localparam logic [9:0] THR_DGD        = 10'h002;
  localparam logic [9:0] THR_DISP       = 10'h003;
  localparam logic [9:0] THR_NARROW     = 10'h004;
  localparam logic [9:0] STEP           = 10'h005;
  localparam logic [9:0] CAP_CTRL       = 10'h006;
  localparam logic [9:0] CAP_STATUS     = 10'h007;
  localparam logic [9:0] ALARM          = 10'h008;
  localparam logic [9:0] COUNT_ANALYZED = 10'h009;
  localparam logic [9:0] COUNT_FLAGGED  = 10'h00A;

  localparam logic [31:0] ID_VALUE       = 32'h4A4D_0100 | FFT_PIPES;
  localparam logic [31:0] THR_PDL_RESET  = 32'h0000_0600;
  localparam logic [31:0] THR_DGD_RESET  = 32'h0000_0400;
  localparam logic [31:0] THR_DISP_RESET = 32'h0010_0000;
  localparam logic [31:0] THR_NARROW_RESET = 32'h0010_0000;
  localparam logic [31:0] STEP_RESET     = 32'h0000_8000;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst;
  logic reg_rst;

  int clk_high_ps = CLK_HIGH_PS;
  int clk_low_ps  = CLK_LOW_PS;
  int errors      = 0;
  bit checking    = 1'b0;
  int unsigned cycle = 0;

  // ----------------------------------------------------------------------
  // Units under test
  // ----------------------------------------------------------------------

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        xreq;
  logic        xwe;
  logic [9:0]  xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;

  logic [15:0] thr_pdl;
  logic [15:0] thr_dgd;
  logic [31:0] thr_disp;
  logic [31:0] thr_narrow;
  logic [15:0] step;
  logic [3:0]  cap_select;
  logic        cap_armed;
  logic        cap_take;
  logic        cap_commit;
  logic        cap_done;
  logic        capture_done;
  logic        cap_done_buffer;
  logic [15:0] cap_done_seq = '0;
  logic        sum_written;
  logic [3:0]  sum_alarms;
  logic [2:0]  sum_flags;

  logic        res_rd_req;
  logic [7:0]  res_rd_addr;
  logic        res_rd_ack;
  logic [63:0] res_rd_data;
  logic        res_rd_abort;

  logic        bin_valid    = 1'b0;
  logic [5:0]  bin_f        = '0;
  logic        bin_first    = 1'b0;
  logic        bin_last     = 1'b0;
  logic [63:0] word0        = '0;
  logic [63:0] word1        = '0;
  logic        pass_capture = 1'b0;
  logic        pass_buffer  = 1'b0;

  // Scheduler and summary stand-ins, with hooks that land an event in the
  // exact cycle in which a register write is performed
  logic       sched_take       = 1'b0;
  logic       tie_take_to_ctrl = 1'b0;
  logic       bench_written    = 1'b0;
  logic [6:0] bench_bits       = '0;
  logic       tie_set_to_w1c   = 1'b0;
  logic [6:0] tie_bits         = '0;
  logic       tie_written;
  logic       tie_done_to_ctrl = 1'b0;

  assign cap_take    = sched_take | (tie_take_to_ctrl & u_regs.write_cap_ctrl & cap_armed);
  assign cap_commit  = cap_take;
  assign cap_done    = capture_done | (tie_done_to_ctrl & u_regs.write_cap_ctrl);
  assign tie_written = tie_set_to_w1c & u_regs.write_alarm;
  assign sum_written = bench_written | tie_written;
  assign {sum_flags, sum_alarms} = bench_written ? bench_bits : (tie_written ? tie_bits : 7'd0);

  // Reset synchronizers as at the top level
  jma_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (rst)
  );

  jma_reset_sync u_port_reset (
    .clk    (reg_clk),
    .arst_n (reg_rst_n),
    .rst    (reg_rst)
  );

  jma_reg_port u_port (
    .reg_clk   (reg_clk),
    .reg_rst   (reg_rst),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .xreq      (xreq),
    .xwe       (xwe),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata)
  );

  jma_regs #(
    .FFT_PIPES (FFT_PIPES)
  ) u_regs (
    .clk             (clk),
    .rst             (rst),
    .xreq            (xreq),
    .xwe             (xwe),
    .xaddr           (xaddr),
    .xwdata          (xwdata),
    .xack            (xack),
    .xrdata          (xrdata),
    .thr_pdl         (thr_pdl),
    .thr_dgd         (thr_dgd),
    .thr_disp        (thr_disp),
    .thr_narrow      (thr_narrow),
    .step            (step),
    .cap_select      (cap_select),
    .cap_armed       (cap_armed),
    .cap_take        (cap_take),
    .cap_commit      (cap_commit),
    .cap_done        (cap_done),
    .cap_done_buffer (cap_done_buffer),
    .cap_done_seq    (cap_done_seq),
    .sum_written     (sum_written),
    .sum_alarms      (sum_alarms),
    .sum_flags       (sum_flags),
    .res_rd_req      (res_rd_req),
    .res_rd_addr     (res_rd_addr),
    .res_rd_ack      (res_rd_ack),
    .res_rd_data     (res_rd_data),
    .res_rd_abort    (res_rd_abort)
  );

  jma_result_capture u_capture (
    .clk             (clk),
    .rst             (rst),
    .bin0_valid      (bin_valid),
    .bin0_f          (bin_f),
    .bin0_first      (bin_first),
    .bin0_last       (bin_last),
    .word0           (word0),
    .pass0_capture   (pass_capture),
    .pass0_buffer    (pass_buffer),
    .bin1_valid      (bin_valid),
    .bin1_f          (bin_f),
    .bin1_first      (bin_first),
    .bin1_last       (bin_last),
    .word1           (word1),
    .pass1_capture   (pass_capture),
    .pass1_buffer    (pass_buffer),
    .cap_done        (capture_done),
    .cap_done_buffer (cap_done_buffer),
    .res_rd_req      (res_rd_req),
    .res_rd_addr     (res_rd_addr),
    .res_rd_abort    (res_rd_abort),
    .res_rd_ack      (res_rd_ack),
    .res_rd_data     (res_rd_data)
  );

  // ----------------------------------------------------------------------
  // Checking helpers
  // ----------------------------------------------------------------------

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  task automatic expect_equal(input string what, input logic [63:0] actual, input logic [63:0] expected);
    if (actual !== expected) begin
      fail($sformatf("%s: read 0x%0h, expected 0x%0h", what, actual, expected));
    end
  endtask

  // ----------------------------------------------------------------------
  // Core domain monitors
  // ----------------------------------------------------------------------

  // Shadow of the result macros, with the cycle in which each bin was presented
  logic [63:0] shadow_new [2][128];
  logic [63:0] shadow_old [2][128];
  bit          shadow_valid [128];
  int          write_cycle [128];

  int unsigned rst_release_cycle = 0;
  int unsigned xack_rise_cycle   = 0;
  int unsigned res_req_cycle     = 0;
  int          res_wait_max      = 0;
  int          reads_waited      = 0;
  int          aborts            = 0;
  int          aborts_expected   = 0;
  int unsigned xack_rises        = 0;
  bit          abandoned         = 1'b0;
  logic        xreq_d            = 1'b0;
  int          cut_acks          = 0;
  int          cap_done_count    = 0;
  int          take_count        = 0;
  bit          cap_done_last_buffer;
  int          xreq_low_cycles   = 0;
  bit          xack_cut          = 1'b0;
  logic [63:0] res_ack_word;
  bit          res_ack_checked   = 1'b0;
  bit          write_active      = 1'b0;
  logic        rst_d             = 1'b1;
  logic        xack_d            = 1'b0;
  logic        res_rd_req_d      = 1'b0;
  int unsigned analyzed_expected = 0;
  int unsigned flagged_expected  = 0;

  always @(posedge clk) begin
    automatic int unsigned now = cycle;
    automatic int          addr;

    if (checking) begin
      // Reset release and core acknowledge edges
      if (rst_d & ~rst) begin
        rst_release_cycle = now;
      end
      if (xreq & ~xreq_d) begin
        abandoned = 1'b0;
      end
      if (xack & ~xack_d) begin
        xack_rise_cycle = now;
        xack_rises++;
        if (abandoned) begin
          fail("xack for an abandoned result read");
        end
        if (xreq_low_cycles > 6) begin
          fail($sformatf("xack rose with xreq low for %0d cycles", xreq_low_cycles));
        end
      end
      if (xack_d & ~xack & rst & xreq) begin
        xack_cut = 1'b1;
      end
      xreq_low_cycles = xreq ? 0 : xreq_low_cycles + 1;

      // Nothing is acknowledged or requested in reset
      if (rst & rst_d) begin
        if (xack !== 1'b0 || res_rd_req !== 1'b0 || cap_armed !== 1'b0 || capture_done !== 1'b0) begin
          fail("core handshake or capture output active in reset");
        end
      end
      if (~rst & $isunknown({xack, res_rd_req, res_rd_abort, res_rd_ack, cap_armed, capture_done})) begin
        fail("core control output unknown after reset");
      end

      // Result reads against capture writes
      if (res_rd_req & ~res_rd_req_d) begin
        res_req_cycle = now;
      end
      if (res_rd_req & write_active) begin
        reads_waited++;
      end
      if (res_rd_abort) begin
        aborts++;
        abandoned = 1'b1;
        if (res_rd_req_d !== 1'b1) begin
          fail("res_rd_abort without a waiting read");
        end
      end
      if (res_rd_ack) begin
        addr = int'(res_rd_addr[7:1]);
        if (res_rd_req !== 1'b1) begin
          fail("res_rd_ack without a request");
        end
        if (int'(now - res_req_cycle) > res_wait_max) begin
          res_wait_max = int'(now - res_req_cycle);
        end
        res_ack_checked = 1'b0;
        if (shadow_valid[addr]) begin
          res_ack_checked = 1'b1;
          if (int'(now) == write_cycle[addr] + 2) begin
            fail($sformatf("result read of 0x%0h served in the cycle of its capture write", addr));
          end else if (int'(now) >= write_cycle[addr] + 3) begin
            res_ack_word = shadow_new[res_rd_addr[0]][addr];
          end else begin
            res_ack_word = shadow_old[res_rd_addr[0]][addr];
          end
          if (res_rd_data !== res_ack_word) begin
            fail($sformatf("result word 0x%0h sram %0d: 0x%0h, expected 0x%0h", addr,
                           res_rd_addr[0], res_rd_data, res_ack_word));
          end
        end
      end

      // Capture handshake
      if (cap_take) begin
        take_count++;
      end
      if (capture_done) begin
        cap_done_count++;
        cap_done_last_buffer = cap_done_buffer;
      end

      // Summary events
      if (sum_written & ~rst) begin
        analyzed_expected++;
        if (|{sum_flags, sum_alarms}) begin
          flagged_expected++;
        end
      end
      if (rst) begin
        analyzed_expected = 0;
        flagged_expected  = 0;
      end
    end

    rst_d        = rst;
    xack_d       = xack;
    xreq_d       = xreq;
    res_rd_req_d = res_rd_req;
    cycle        = cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Port domain monitor
  // ----------------------------------------------------------------------

  int   ack_rises = 0;
  logic reg_ack_d = 1'b0;
  logic reg_rst_d = 1'b1;

  always @(posedge reg_clk) begin
    if (reg_ack & ~reg_ack_d) begin
      ack_rises++;
    end
    if (checking & reg_rst & reg_rst_d) begin
      if (reg_ack !== 1'b0 || xreq !== 1'b0) begin
        fail("reg_ack or xreq high in port reset");
      end
    end
    if (checking & ~reg_rst & $isunknown({reg_ack, reg_rdata, xreq})) begin
      fail("port output unknown after reset");
    end
    reg_ack_d = reg_ack;
    reg_rst_d = reg_rst;
  end

  // ----------------------------------------------------------------------
  // Host model
  // ----------------------------------------------------------------------

  event        host_request_raised;
  bit          host_abandon     = 1'b0;
  bit          quiet            = 1'b1;
  int          latency_reg_max  = 0;
  int          latency_win_max  = 0;
  logic [31:0] last_read_data   = '0;

  task automatic host_idle(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic host_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit completed);
    automatic int start_rises;
    automatic int waited = 0;

    automatic bit scramble = quiet && ($urandom_range(3, 0) == 0);
    automatic int latency;

    completed = 1'b0;
    rdata     = 'x;
    @(posedge reg_clk);
    #($urandom_range(2250, 100));
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    start_rises = ack_rises;
    -> host_request_raised;

    do begin
      @(posedge reg_clk);
      if (host_abandon) begin
        #($urandom_range(2250, 100));
        reg_req = 1'b0;
        return;
      end
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no acknowledge for %s of 0x%0h", we ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end

      // Changes after the port has started the access have no effect
      if (scramble && xreq === 1'b1 && reg_ack !== 1'b1) begin
        #($urandom_range(2250, 100));
        reg_we    = 1'($urandom);
        reg_addr  = 10'($urandom);
        reg_wdata = $urandom;
        scramble  = 1'b0;
      end
    end while (reg_ack !== 1'b1);
    rdata = reg_rdata;

    // Edges up to the one that raised reg_ack
    latency = waited - 1;
    if (quiet) begin
      if (addr[9] && latency > latency_win_max) begin
        latency_win_max = latency;
      end
      if (!addr[9] && latency > latency_reg_max) begin
        latency_reg_max = latency;
      end
    end

    // reg_rdata keeps the last read across writes
    if (we) begin
      expect_equal("reg_rdata across a write", reg_rdata, last_read_data);
    end else begin
      last_read_data = reg_rdata;
    end

    // reg_ack stays high while the host keeps reg_req high
    repeat ($urandom_range(3, 0)) begin
      @(posedge reg_clk);
      if (quiet && reg_ack !== 1'b1) begin
        fail("reg_ack fell while reg_req was high");
      end
    end

    // Address, data and direction change as soon as the request falls
    #($urandom_range(2250, 100));
    reg_req   = 1'b0;
    reg_we    = 1'($urandom);
    reg_addr  = 10'($urandom);
    reg_wdata = $urandom;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail("reg_ack stuck high");
        return;
      end
    end while (reg_ack !== 1'b0);

    if (ack_rises != start_rises + 1) begin
      fail($sformatf("%0d acknowledges for one access of 0x%0h", ack_rises - start_rises, addr));
    end
    completed = 1'b1;
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;
    host_access(1'b1, addr, data, unused, completed);
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] data);
    bit completed;
    host_access(1'b0, addr, '0, data, completed);
  endtask

  task automatic check_reg(input string name, input logic [9:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(addr, data);
    expect_equal(name, data, expected);
  endtask

  // ----------------------------------------------------------------------
  // Resets at their minimum length
  // ----------------------------------------------------------------------

  task automatic core_reset();
    rst_n = 1'b0;
    #(RST_CYCLES * CLK_PS);
    rst_n = 1'b1;
  endtask

  task automatic port_reset();
    reg_rst_n = 1'b0;
    #(REG_RST_CYCLES * REG_CLK_PS);
    reg_rst_n = 1'b1;
    last_read_data = '0;
  endtask

  // Both domains usable once their synchronizers have released them
  task automatic wait_core_ready();
    wait (rst_n === 1'b1 && rst === 1'b0 && reg_rst === 1'b0);
    @(posedge clk);
  endtask

  task automatic forget_results();
    for (int i = 0; i < 128; i++) begin
      shadow_valid[i] = 1'b0;
      write_cycle[i]  = -1000;
    end
  endtask

  // ----------------------------------------------------------------------
  // Scheduler and capture stand-ins
  // ----------------------------------------------------------------------

  bit          last_buffer = 1'b1;
  logic [15:0] next_seq    = '0;

  function automatic logic [63:0] make_word(input logic [15:0] seq, input int bin, input int sram);
    return {seq, 8'(bin), 8'(sram), 32'(seq * 32'h9E37_79B9 ^ bin * 32'h85EB_CA6B ^ sram)};
  endfunction

  // One commit of subcarrier sc, which takes a capture when armed for it
  task automatic commit(input logic [3:0] sc, output bit captured, output bit buffer,
                        output logic [15:0] seq);
    @(posedge clk);
    #(CORE_DRIVE_PS);
    captured = (cap_armed === 1'b1) && (cap_select === sc);
    seq      = next_seq;
    next_seq = next_seq + 16'd1;
    buffer   = ~last_buffer;
    if (captured) begin
      last_buffer = buffer;
      sched_take  = 1'b1;
    end
    @(posedge clk);
    #(CORE_DRIVE_PS);
    sched_take = 1'b0;
  endtask

  // 64 bins in pass order f = -32 to 31
  task automatic stream_pass(input bit capture, input bit buffer, input logic [15:0] seq);
    automatic int addr;

    @(posedge clk);
    #(CORE_DRIVE_PS);
    cap_done_seq = seq;
    write_active = capture;
    for (int i = 0; i < 64; i++) begin
      bin_valid    = 1'b1;
      bin_f        = 6'(i - 32);
      bin_first    = (i == 0);
      bin_last     = (i == 63);
      word0        = make_word(seq, i, 0);
      word1        = make_word(seq, i, 1);
      pass_capture = (i == 0) ? capture : 1'($urandom);
      pass_buffer  = (i == 0) ? buffer : 1'($urandom);
      if (capture) begin
        addr = {buffer, bin_f};
        shadow_old[0][addr] = shadow_valid[addr] ? shadow_new[0][addr] : 'x;
        shadow_old[1][addr] = shadow_valid[addr] ? shadow_new[1][addr] : 'x;
        shadow_new[0][addr] = word0;
        shadow_new[1][addr] = word1;
        shadow_valid[addr]  = 1'b1;
        write_cycle[addr]   = int'(cycle);
      end
      @(posedge clk);
      #(CORE_DRIVE_PS);
    end
    bin_valid    = 1'b0;
    bin_first    = 1'b0;
    bin_last     = 1'b0;
    word0        = {$urandom, $urandom};
    word1        = {$urandom, $urandom};
    pass_capture = 1'($urandom);
    pass_buffer  = 1'($urandom);
    repeat (2) @(posedge clk);
    #(CORE_DRIVE_PS);
    write_active = 1'b0;
  endtask

  // Commit and stream one pass, checking the capture handshake
  task automatic run_pass(input logic [3:0] sc, input int gap, output bit captured,
                          output bit buffer, output logic [15:0] seq);
    automatic int done_before;
    commit(sc, captured, buffer, seq);
    repeat (gap) @(posedge clk);
    done_before = cap_done_count;
    stream_pass(captured, buffer, seq);
    repeat (2) @(posedge clk);
    if (cap_done_count != done_before + (captured ? 1 : 0)) begin
      fail($sformatf("%0d cap_done pulses for a pass with capture %0d",
                     cap_done_count - done_before, captured));
    end
    if (captured && cap_done_last_buffer !== buffer) begin
      fail("cap_done_buffer differs from the pass buffer");
    end
  endtask

  task automatic summary_event(input logic [6:0] bits);
    @(posedge clk);
    #(CORE_DRIVE_PS);
    bench_written = 1'b1;
    bench_bits    = bits;
    @(posedge clk);
    #(CORE_DRIVE_PS);
    bench_written = 1'b0;
    bench_bits    = 7'($urandom);
  endtask

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  task automatic check_reset_values();
    check_reg("ID", ID, ID_VALUE);
    check_reg("THR_PDL", THR_PDL, THR_PDL_RESET);
    check_reg("THR_DGD", THR_DGD, THR_DGD_RESET);
    check_reg("THR_DISP", THR_DISP, THR_DISP_RESET);
    check_reg("THR_NARROW", THR_NARROW, THR_NARROW_RESET);
    check_reg("STEP", STEP, STEP_RESET);
    check_reg("CAP_CTRL", CAP_CTRL, 32'd0);
    check_reg("CAP_STATUS", CAP_STATUS, 32'd0);
    check_reg("ALARM", ALARM, 32'd0);
    check_reg("COUNT_ANALYZED", COUNT_ANALYZED, 32'd0);
    check_reg("COUNT_FLAGGED", COUNT_FLAGGED, 32'd0);
    check_reg("unmapped 0x00B", 10'h00B, 32'd0);
    check_reg("unmapped 0x1FF", 10'h1FF, 32'd0);
  endtask

  task automatic test_access_types();
    logic [31:0] pattern;

    $display("%0t ps: access types", $time);
    for (int round = 0; round < 3; round++) begin
      pattern = (round == 0) ? 32'hFFFF_FFFF : $urandom;
      pattern[8] = 1'b0;

      // Read-write fields
      write_reg(THR_PDL, pattern);
      write_reg(THR_DGD, ~pattern);
      write_reg(THR_DISP, pattern);
      write_reg(THR_NARROW, ~pattern);
      write_reg(STEP, pattern ^ 32'h5A5A_5A5A);
      write_reg(CAP_CTRL, pattern);
      check_reg("THR_PDL rw", THR_PDL, pattern & 32'hFFFF);
      check_reg("THR_DGD rw", THR_DGD, ~pattern & 32'hFFFF);
      check_reg("THR_DISP rw", THR_DISP, pattern);
      check_reg("THR_NARROW rw", THR_NARROW, ~pattern);
      check_reg("STEP rw", STEP, (pattern ^ 32'h5A5A_5A5A) & 32'hFFFF);
      check_reg("CAP_CTRL rw", CAP_CTRL, pattern & 32'h00F);
      expect_equal("thr_pdl output", thr_pdl, pattern[15:0]);
      expect_equal("thr_dgd output", thr_dgd, 16'(~pattern[15:0]));
      expect_equal("thr_disp output", thr_disp, pattern);
      expect_equal("thr_narrow output", thr_narrow, 32'(~pattern));
      expect_equal("step output", step, pattern[15:0] ^ 16'h5A5A);
      expect_equal("cap_select output", cap_select, pattern[3:0]);

      // Read-only and unmapped words ignore writes
      write_reg(ID, ~pattern);
      write_reg(CAP_STATUS, ~pattern);
      write_reg(COUNT_ANALYZED, ~pattern);
      write_reg(COUNT_FLAGGED, ~pattern);
      write_reg(10'h00B, ~pattern);
      write_reg(10'h1FF, ~pattern);
      check_reg("ID ro", ID, ID_VALUE);
      check_reg("CAP_STATUS ro", CAP_STATUS, 32'd0);
      check_reg("COUNT_ANALYZED ro", COUNT_ANALYZED, 32'd0);
      check_reg("COUNT_FLAGGED ro", COUNT_FLAGGED, 32'd0);
      check_reg("unmapped 0x00B after write", 10'h00B, 32'd0);
      check_reg("unmapped 0x1FF after write", 10'h1FF, 32'd0);
      check_reg("THR_PDL after unmapped write", THR_PDL, pattern & 32'hFFFF);
    end

    // Arm bit reads back and can be withdrawn
    write_reg(CAP_CTRL, 32'h0000_0103);
    check_reg("CAP_CTRL armed", CAP_CTRL, 32'h0000_0103);
    @(posedge clk);
    expect_equal("cap_armed after arm", cap_armed, 1'b1);
    write_reg(CAP_CTRL, 32'h0000_0003);
    check_reg("CAP_CTRL disarmed", CAP_CTRL, 32'h0000_0003);
    @(posedge clk);
    expect_equal("cap_armed after disarm", cap_armed, 1'b0);

    // Restore reset values
    write_reg(THR_PDL, THR_PDL_RESET);
    write_reg(THR_DGD, THR_DGD_RESET);
    write_reg(THR_DISP, THR_DISP_RESET);
    write_reg(THR_NARROW, THR_NARROW_RESET);
    write_reg(STEP, STEP_RESET);
    write_reg(CAP_CTRL, 32'd0);
  endtask

  task automatic test_alarms();
    $display("%0t ps: sticky alarms and counters", $time);
    summary_event(7'h55);
    summary_event(7'h00);
    summary_event(7'h08);
    check_reg("ALARM set", ALARM, 32'h5D);
    check_reg("COUNT_ANALYZED", COUNT_ANALYZED, analyzed_expected);
    check_reg("COUNT_FLAGGED", COUNT_FLAGGED, flagged_expected);
    expect_equal("analyzed events", analyzed_expected, 3);
    expect_equal("flagged events", flagged_expected, 2);

    // Plain clear
    write_reg(ALARM, 32'hFFFF_FF0C);
    check_reg("ALARM after W1C", ALARM, 32'h51);

    // Set wins over a clear of the same bit in the same cycle
    tie_bits       = 7'h10;
    tie_set_to_w1c = 1'b1;
    write_reg(ALARM, 32'h0000_0010);
    tie_set_to_w1c = 1'b0;
    check_reg("ALARM set wins", ALARM, 32'h51);

    // A set of one bit with a clear of others in the same cycle
    tie_bits       = 7'h22;
    tie_set_to_w1c = 1'b1;
    write_reg(ALARM, 32'h0000_0041);
    tie_set_to_w1c = 1'b0;
    check_reg("ALARM clear and set", ALARM, 32'h32);
    check_reg("COUNT_ANALYZED with ties", COUNT_ANALYZED, analyzed_expected);
    check_reg("COUNT_FLAGGED with ties", COUNT_FLAGGED, flagged_expected);
    expect_equal("analyzed events with ties", analyzed_expected, 5);

    // Counters wrap
    force u_regs.count_analyzed = 32'hFFFF_FFFF;
    force u_regs.count_flagged  = 32'hFFFF_FFFF;
    @(posedge clk);
    #(CORE_DRIVE_PS);
    release u_regs.count_analyzed;
    release u_regs.count_flagged;
    summary_event(7'h40);
    check_reg("COUNT_ANALYZED wrapped", COUNT_ANALYZED, 32'd0);
    check_reg("COUNT_FLAGGED wrapped", COUNT_FLAGGED, 32'd0);
    analyzed_expected = 0;
    flagged_expected  = 0;
    summary_event(7'h00);
    check_reg("COUNT_ANALYZED after wrap", COUNT_ANALYZED, 32'd1);
    check_reg("COUNT_FLAGGED after wrap", COUNT_FLAGGED, 32'd0);
    check_reg("ALARM after wrap", ALARM, 32'h72);

    // Clearing zero bits changes nothing
    write_reg(ALARM, 32'h0000_0000);
    check_reg("ALARM after zero write", ALARM, 32'h72);
    write_reg(ALARM, 32'h0000_007F);
    check_reg("ALARM cleared", ALARM, 32'h00);
  endtask

  task automatic test_arm();
    bit          captured;
    bit          buffer;
    logic [15:0] seq;
    logic [31:0] status;
    int          takes_before;

    $display("%0t ps: capture arm and status", $time);

    // Unarmed commit captures nothing
    run_pass(4'd5, 3, captured, buffer, seq);
    expect_equal("capture without arm", captured, 1'b0);

    // Arm for another subcarrier
    write_reg(CAP_CTRL, 32'h0000_0105);
    check_reg("CAP_STATUS after arm", CAP_STATUS, 32'd0);
    run_pass(4'd6, 3, captured, buffer, seq);
    expect_equal("capture of another subcarrier", captured, 1'b0);
    check_reg("CAP_CTRL still armed", CAP_CTRL, 32'h0000_0105);

    // The commit takes the arm, busy until the last write, then done
    commit(4'd5, captured, buffer, seq);
    expect_equal("capture taken", captured, 1'b1);
    check_reg("CAP_CTRL after take", CAP_CTRL, 32'h0000_0005);
    check_reg("CAP_STATUS busy", CAP_STATUS, 32'h0000_0004);
    stream_pass(1'b1, buffer, seq);
    check_reg("CAP_STATUS done", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b1});

    // A second commit of the same subcarrier finds no arm
    run_pass(4'd5, 3, captured, buffer, seq);
    expect_equal("one-shot arm", captured, 1'b0);

    // Writing 1 clears done, writing 0 disarms and leaves done clear
    write_reg(CAP_CTRL, 32'h0000_0105);
    read_reg(CAP_STATUS, status);
    expect_equal("done cleared by arm", status[0], 1'b0);
    write_reg(CAP_CTRL, 32'h0000_0005);
    run_pass(4'd5, 3, captured, buffer, seq);
    expect_equal("capture after disarm", captured, 1'b0);

    // An arm written during a capture is hidden from the scheduler until the
    // capture is done, and done then waits for the capture that takes it
    write_reg(CAP_CTRL, 32'h0000_0105);
    commit(4'd5, captured, buffer, seq);
    expect_equal("capture taken before re-arm", captured, 1'b1);
    write_reg(CAP_CTRL, 32'h0000_0105);
    @(posedge clk);
    expect_equal("cap_armed during capture", cap_armed, 1'b0);
    begin
      bit          later_captured;
      bit          later_buffer;
      logic [15:0] later_seq;
      commit(4'd5, later_captured, later_buffer, later_seq);
      expect_equal("no capture while busy", later_captured, 1'b0);
      stream_pass(1'b1, buffer, seq);
      stream_pass(1'b0, later_buffer, later_seq);
    end
    check_reg("CAP_STATUS with arm pending", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b0});
    check_reg("CAP_CTRL with arm pending", CAP_CTRL, 32'h0000_0105);
    expect_equal("cap_armed after first capture", cap_armed, 1'b1);
    run_pass(4'd5, 3, captured, buffer, seq);
    expect_equal("pending arm taken", captured, 1'b1);
    check_reg("CAP_STATUS after second capture", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b1});

    // A write of arm 1 in the commit cycle leaves the commit the old arm and
    // arms again
    write_reg(CAP_CTRL, 32'h0000_0107);
    takes_before = take_count;
    tie_take_to_ctrl = 1'b1;
    write_reg(CAP_CTRL, 32'h0000_0107);
    tie_take_to_ctrl = 1'b0;
    expect_equal("take in the write cycle", take_count, takes_before + 1);
    buffer      = ~last_buffer;
    last_buffer = buffer;
    seq         = next_seq;
    next_seq    = next_seq + 16'd1;
    check_reg("arm written in the commit cycle", CAP_CTRL, 32'h0000_0107);
    read_reg(CAP_STATUS, status);
    expect_equal("busy after tied commit", status[2:0], 3'b100);
    stream_pass(1'b1, buffer, seq);
    check_reg("done held by the new arm", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b0});
    run_pass(4'd7, 3, captured, buffer, seq);
    expect_equal("new arm taken", captured, 1'b1);
    check_reg("CAP_STATUS after new arm", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b1});

    // A write of arm 0 in the commit cycle leaves the commit its capture
    write_reg(CAP_CTRL, 32'h0000_0107);
    takes_before = take_count;
    tie_take_to_ctrl = 1'b1;
    write_reg(CAP_CTRL, 32'h0000_0007);
    tie_take_to_ctrl = 1'b0;
    expect_equal("take in the disarm cycle", take_count, takes_before + 1);
    buffer      = ~last_buffer;
    last_buffer = buffer;
    seq         = next_seq;
    next_seq    = next_seq + 16'd1;
    check_reg("disarm written in the commit cycle", CAP_CTRL, 32'h0000_0007);
    stream_pass(1'b1, buffer, seq);
    check_reg("done after disarm in commit cycle", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b1});

    // An arm written in the cycle in which a capture completes keeps done
    // clear, and buffer and sequence number follow the completed capture
    write_reg(CAP_CTRL, 32'h0000_0108);
    commit(4'd8, captured, buffer, seq);
    expect_equal("capture before the tied completion", captured, 1'b1);
    cap_done_seq     = 16'hABCD;
    tie_done_to_ctrl = 1'b1;
    write_reg(CAP_CTRL, 32'h0000_0108);
    tie_done_to_ctrl = 1'b0;
    check_reg("arm written in the completion cycle", CAP_STATUS,
              {16'hABCD, 13'd0, 1'b0, cap_done_buffer, 1'b0});
    check_reg("arm pending after the completion cycle", CAP_CTRL, 32'h0000_0108);
    write_reg(CAP_CTRL, 32'h0000_0008);
    stream_pass(1'b1, buffer, seq);
    check_reg("CAP_STATUS after the tied completion", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b1});
    write_reg(CAP_CTRL, 32'd0);
  endtask

  // A commit in the cycle of a threshold write samples the old value
  logic [15:0] thr_at_write;
  logic [15:0] thr_after_write;
  bit          thr_write_seen = 1'b0;
  bit          thr_write_next = 1'b0;

  always @(posedge clk) begin
    if (thr_write_next) begin
      thr_after_write = thr_pdl;
      thr_write_next  = 1'b0;
    end
    if (u_regs.write_thr_pdl) begin
      thr_at_write   = thr_pdl;
      thr_write_seen = 1'b1;
      thr_write_next = 1'b1;
    end
  end

  task automatic test_commit_sampling();
    $display("%0t ps: register write in the commit cycle", $time);
    write_reg(THR_PDL, 32'h0000_1111);
    thr_write_seen = 1'b0;
    write_reg(THR_PDL, 32'h0000_2222);
    repeat (3) @(posedge clk);
    expect_equal("threshold write seen", thr_write_seen, 1'b1);
    expect_equal("threshold sampled in the write cycle", thr_at_write, 16'h1111);
    expect_equal("threshold sampled after the write cycle", thr_after_write, 16'h2222);
    write_reg(THR_PDL, THR_PDL_RESET);
  endtask

  // ----------------------------------------------------------------------
  // Result window
  // ----------------------------------------------------------------------

  task automatic check_result(input int buffer, input int bin, input int sram, input int half,
                              output bit checked);
    logic [31:0] data;
    logic [9:0]  addr;
    addr = {1'b1, 1'(buffer), 6'(bin - 32), 1'(sram), 1'(half)};
    read_reg(addr, data);
    checked = res_ack_checked;
    if (res_ack_checked) begin
      expect_equal($sformatf("window 0x%0h", addr), data, half ? res_ack_word[63:32] : res_ack_word[31:0]);
    end
  endtask

  task automatic fill_buffer(input logic [3:0] sc);
    bit          captured;
    bit          buffer;
    logic [15:0] seq;
    write_reg(CAP_CTRL, {23'd0, 1'b1, 4'd0, sc});
    run_pass(sc, 5, captured, buffer, seq);
    if (!captured) begin
      fail("fill capture not taken");
    end
  endtask

  task automatic test_window();
    bit checked;
    int unchecked = 0;

    $display("%0t ps: result window", $time);
    fill_buffer(4'd2);
    fill_buffer(4'd9);

    // Every word of both buffers
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int bin = 0; bin < 64; bin++) begin
        for (int sram = 0; sram < 2; sram++) begin
          for (int half = 0; half < 2; half++) begin
            check_result(buffer, bin, sram, half, checked);
            if (!checked) begin
              unchecked++;
            end
          end
        end
      end
    end
    if (unchecked != 0) begin
      fail($sformatf("%0d window reads left unchecked", unchecked));
    end

    // Writes to the window are ignored
    write_reg(10'h200, 32'hDEAD_BEEF);
    write_reg(10'h3FF, 32'hDEAD_BEEF);
    check_result(0, 0, 0, 0, checked);
    check_result(1, 63, 1, 1, checked);

    // Reads against capture bursts of both buffers
    for (int round = 0; round < 24; round++) begin
      automatic int delay = $urandom_range(60, 0);
      write_reg(CAP_CTRL, 32'h0000_0104);
      fork
        begin
          bit          captured;
          bit          buffer;
          logic [15:0] seq;
          repeat (delay) @(posedge clk);
          run_pass(4'd4, 0, captured, buffer, seq);
          if (!captured) begin
            fail("burst capture not taken");
          end
        end
        begin
          for (int i = 0; i < 4; i++) begin
            check_result($urandom_range(1, 0), $urandom_range(63, 0), $urandom_range(1, 0),
                         $urandom_range(1, 0), checked);
          end
        end
      join
    end
    if (reads_waited == 0) begin
      fail("no result read waited behind a capture burst");
    end
    if (res_wait_max > WAIT_LIMIT) begin
      fail($sformatf("a result read waited %0d cycles", res_wait_max));
    end
    $display("%0t ps: result reads waited %0d cycles at most", $time, res_wait_max);
  endtask

  // ----------------------------------------------------------------------
  // Core reset during an access
  // ----------------------------------------------------------------------

  // A read returns the reset value when the core performed the access again
  // after the reset, and the old value otherwise. A write survives only in
  // the first case.
  task automatic core_reset_during(input bit we, input int offset, input bit from_ack);
    logic [31:0] previous;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] expected;
    bit          completed;
    bit          redone;
    int unsigned reset_cycle;

    previous = {16'd0, 16'($urandom)};
    if (previous == THR_PDL_RESET) begin
      previous = 32'h0000_1357;
    end
    value = {16'd0, 16'($urandom)};
    if (value == THR_PDL_RESET || value == previous) begin
      value = 32'h0000_2468;
    end
    write_reg(THR_PDL, previous);
    xack_cut = 1'b0;

    fork
      host_access(we, THR_PDL, value, data, completed);
      begin
        if (from_ack) begin
          @(posedge xack);
        end else begin
          @(host_request_raised);
        end
        repeat (offset) @(posedge clk);
        #($urandom_range(CLK_PS - 1, 0));
        reset_cycle = cycle;
        core_reset();
      end
    join
    wait_core_ready();

    redone = (xack_rise_cycle > rst_release_cycle) && (rst_release_cycle > reset_cycle);
    if (!completed) begin
      fail("access across a core reset not completed");
    end
    if (we) begin
      expected = redone ? value : THR_PDL_RESET;
      check_reg($sformatf("write across core reset at %0d", offset), THR_PDL, expected);
    end else begin
      expected = redone ? THR_PDL_RESET : previous;
      expect_equal($sformatf("read across core reset at %0d", offset), data, expected);
      if (xack_cut && !redone) begin
        cut_acks++;
      end
    end

    // Later accesses are answered by their own acknowledges
    value = {16'd0, 16'($urandom)};
    write_reg(THR_DGD, value);
    check_reg("THR_DGD after core reset", THR_DGD, value);
    check_reg("ID after core reset", ID, ID_VALUE);
    check_reg("THR_PDL again", THR_PDL, we ? expected : THR_PDL_RESET);
  endtask

  task automatic test_core_reset_sweep();
    int span;
    int unsigned start;
    logic [31:0] data;

    // Length of an undisturbed access in core cycles
    fork
      read_reg(THR_PDL, data);
      begin
        @(host_request_raised);
        start = cycle;
        @(negedge reg_req);
        span = int'(cycle - start);
      end
    join
    wait (reg_ack === 1'b0);
    span = span + 24;
    quiet = 1'b0;
    $display("%0t ps: core reset at every offset of %0d cycles", $time, span);

    for (int offset = 0; offset <= span; offset++) begin
      core_reset_during(1'b0, offset, 1'b0);
      core_reset_during(1'b1, offset, 1'b0);
    end
    for (int offset = 0; offset <= 12; offset++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        core_reset_during(1'b0, offset, 1'b1);
        core_reset_during(1'b1, offset, 1'b1);
      end
    end
    if (cut_acks == 0) begin
      fail("no read kept an acknowledge that the core reset cleared");
    end
    $display("%0t ps: %0d reads kept an acknowledge cut by the core reset", $time, cut_acks);
    forget_results();
  endtask

  // ----------------------------------------------------------------------
  // Port reset
  // ----------------------------------------------------------------------

  // The port reset lands at every cycle offset from the result request, and
  // the burst at every phase of the port clock, so that the withdrawal meets
  // the waiting read, the cycle that frees it and the read already served.
  task automatic test_port_reset_waiting_read();
    logic [31:0] data;
    bit          completed;
    int          aborts_before;
    int unsigned acks_before;
    bit          captured;
    bit          buffer;
    logic [15:0] seq;
    logic [15:0] threshold;
    logic [9:0]  addr;
    int          served = 0;

    $display("%0t ps: port reset while a result read waits", $time);
    for (int round = 0; round < ABORT_OFFSETS * 8; round++) begin
      automatic int offset = round / 8;
      automatic int shift  = round % 8;
      write_reg(CAP_CTRL, 32'h0000_0101);
      threshold = 16'($urandom);
      commit(4'd1, captured, buffer, seq);
      if (!captured) begin
        fail("capture for the waiting read not taken");
      end
      addr          = {1'b1, buffer, 8'($urandom)};
      aborts_before = aborts;
      acks_before   = xack_rises;
      fork
        begin
          repeat (shift) @(posedge clk);
          stream_pass(1'b1, buffer, seq);
        end
        begin
          repeat (shift + 2) @(posedge clk);
          host_access(1'b0, addr, '0, data, completed);
        end
        begin
          @(posedge res_rd_req);
          repeat (offset) @(posedge clk);
          #($urandom_range(CLK_PS - 1, 0));
          host_abandon = 1'b1;
          port_reset();
          @(posedge reg_clk);
          host_abandon = 1'b0;
        end
      join

      // Either abandoned or served, never both
      if ((aborts - aborts_before) + int'(xack_rises - acks_before) != 1) begin
        fail($sformatf("result read at offset %0d: %0d aborts and %0d acknowledges", offset,
                       aborts - aborts_before, xack_rises - acks_before));
      end
      if (aborts == aborts_before) begin
        served++;
      end
      if (completed) begin
        expect_equal("result read before port reset", data,
                     addr[0] ? res_ack_word[63:32] : res_ack_word[31:0]);
      end

      // First access after the port reset
      write_reg(THR_PDL, {16'd0, threshold});
      check_reg("threshold after port reset", THR_PDL, {16'd0, threshold});
      check_reg("CAP_STATUS after port reset", CAP_STATUS, {seq, 13'd0, 1'b0, buffer, 1'b1});
    end
    if (served == 0 || served == ABORT_OFFSETS * 8) begin
      fail($sformatf("%0d of %0d result reads served before the port reset", served, ABORT_OFFSETS * 8));
    end
    aborts_expected = aborts;
    write_reg(THR_PDL, THR_PDL_RESET);
  endtask

  // Port reset at every offset of a register access, with the host either
  // withdrawing the request or holding it through the reset
  task automatic test_port_reset_sweep();
    logic [31:0] data;
    logic [31:0] value;
    bit          completed;

    $display("%0t ps: port reset at every offset of an access", $time);
    for (int offset = 0; offset < 12; offset++) begin
      for (int hold = 0; hold < 2; hold++) begin
        value = {16'd0, 16'($urandom)};
        write_reg(THR_DGD, value);
        fork
          host_access(1'b0, THR_DGD, '0, data, completed);
          begin
            @(host_request_raised);
            repeat (offset) @(posedge reg_clk);
            #($urandom_range(REG_CLK_PS - 1, 0));
            host_abandon = !hold;
            port_reset();
            @(posedge reg_clk);
            host_abandon = 1'b0;
          end
        join
        if (completed) begin
          expect_equal($sformatf("read across port reset at %0d", offset), data, value);
        end
        check_reg("THR_DGD after port reset", THR_DGD, value);
        value = {16'd0, 16'($urandom)};
        write_reg(THR_DGD, value);
        check_reg("THR_DGD write after port reset", THR_DGD, value);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Accesses in the first cycle after a reset
  // ----------------------------------------------------------------------

  task automatic test_first_cycle();
    logic [31:0] data;
    bit          completed;

    $display("%0t ps: access in the first cycle after each reset", $time);

    // Port reset alone, request raised in the first port cycle after it
    write_reg(THR_NARROW, 32'h1234_5678);
    port_reset();
    host_access(1'b0, THR_NARROW, '0, data, completed);
    expect_equal("read in first cycle after port reset", data, 32'h1234_5678);
    port_reset();
    host_access(1'b1, THR_NARROW, 32'h0BAD_CAFE, data, completed);
    check_reg("write in first cycle after port reset", THR_NARROW, 32'h0BAD_CAFE);

    // Core reset alone, request waiting through it and raised just after it
    fork
      core_reset();
      begin
        @(posedge clk);
        host_access(1'b0, THR_NARROW, '0, data, completed);
      end
    join
    expect_equal("read waiting through core reset", data, THR_NARROW_RESET);
    write_reg(THR_NARROW, 32'h1111_2222);
    fork
      core_reset();
      begin
        @(posedge clk);
        host_access(1'b1, THR_NARROW, 32'h3333_4444, data, completed);
      end
    join
    check_reg("write waiting through core reset", THR_NARROW, 32'h3333_4444);
    core_reset();
    host_access(1'b0, THR_NARROW, '0, data, completed);
    expect_equal("read in first cycle after core reset", data, THR_NARROW_RESET);
    write_reg(THR_NARROW, 32'h5555_6666);
    core_reset();
    host_access(1'b1, THR_NARROW, 32'h7777_8888, data, completed);
    check_reg("write in first cycle after core reset", THR_NARROW, 32'h7777_8888);

    // Both resets together, at their minimum lengths
    for (int round = 0; round < 4; round++) begin
      fork
        core_reset();
        begin
          #($urandom_range(3000, 0));
          port_reset();
        end
      join
      check_reset_values();
      write_reg(THR_NARROW, 32'h9999_AAAA);
      check_reg("write after both resets", THR_NARROW, 32'h9999_AAAA);
    end
    forget_results();
  endtask

  // ----------------------------------------------------------------------
  // Core clock slower than the port clock
  // ----------------------------------------------------------------------

  // The core then drops xack long after the host has started its next
  // access, so the port must hold that access until it sees xack low.
  task automatic test_slow_core();
    logic [31:0] value;

    $display("%0t ps: core clock at 25 ns", $time);
    @(posedge clk);
    clk_high_ps = 12500;
    clk_low_ps  = 12500;
    for (int i = 0; i < 8; i++) begin
      value = $urandom;
      write_reg(THR_DISP, value);
      check_reg("THR_DISP with slow core", THR_DISP, value);
      check_reg("ID with slow core", ID, ID_VALUE);
    end
    @(posedge clk);
    clk_high_ps = CLK_HIGH_PS;
    clk_low_ps  = CLK_LOW_PS;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    forget_results();

    fork
      begin
        #($urandom_range(REG_CLK_PS - 1, 0));
        forever begin
          reg_clk = 1'b1;
          #(REG_CLK_PS / 2);
          reg_clk = 1'b0;
          #(REG_CLK_PS / 2);
        end
      end
      forever begin
        clk = 1'b1;
        #(clk_high_ps);
        clk = 1'b0;
        #(clk_low_ps);
      end
      begin
        #(64'd1_000_000_000);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Both resets from an unknown start state, at their minimum lengths.
    // Outputs are judged once both synchronizers have reset their domains.
    fork
      core_reset();
      begin
        #($urandom_range(5000, 0));
        port_reset();
      end
      begin
        wait (rst === 1'b1 && reg_rst === 1'b1);
        repeat (2) @(posedge reg_clk);
        checking = 1'b1;
      end
    join
    wait_core_ready();

    check_reset_values();
    test_access_types();
    test_alarms();
    test_arm();
    test_commit_sampling();
    test_window();
    test_core_reset_sweep();
    test_port_reset_waiting_read();
    test_port_reset_sweep();
    test_first_cycle();
    test_slow_core();
    if (latency_reg_max > REG_LATENCY || latency_win_max > WINDOW_LATENCY) begin
      fail($sformatf("reg_ack after %0d cycles for a register and %0d for the window",
                     latency_reg_max, latency_win_max));
    end
    $display("%0t ps: reg_ack after at most %0d cycles for a register and %0d for the window",
             $time, latency_reg_max, latency_win_max);
    if (aborts != aborts_expected) begin
      fail($sformatf("%0d result reads abandoned outside the port reset test", aborts - aborts_expected));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
