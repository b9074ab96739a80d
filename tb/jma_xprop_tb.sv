// ----------------------------------------------------------------------
// jma_xprop_tb.sv   Control outputs known after every reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module jma_xprop_tb;

  localparam logic [31:0] ID_VALUE        = 32'h4A4D_0104;
  localparam int          ACK_TIMEOUT     = 40;
  localparam int          SUMMARY_CYCLES  = 2000;
  localparam int          SNAPSHOT_CYCLES = 1000;
  localparam int          ERROR_LIMIT     = 1000;

  // ======================================================================
  // Block under test
  // ======================================================================

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        tap_valid = 1'b0;
  logic        tap_last  = 1'b0;
  logic [3:0]  tap_sc    = '0;
  logic [79:0] tap_data  = '0;
  logic        tap_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [15:0] scan_out;

  pennar_jma dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tap_valid (tap_valid),
    .tap_last  (tap_last),
    .tap_sc    (tap_sc),
    .tap_data  (tap_data),
    .tap_ready (tap_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (res_ready),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  // ======================================================================
  // Settings
  // ======================================================================

  real period_ns         = 0.709;
  real port_period_ns    = 5.0;
  real port_phase        = 0.3;
  int  core_reset_cycles = 32;
  int  port_reset_cycles = 4;
  int  errors            = 0;
  int  unknowns          = 0;
  int  samples           = 0;
  int  summaries         = 0;
  int  beats             = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors == ERROR_LIMIT) begin
      $display("control outputs: %0d samples, %0d unknown, %0d errors, stopped", samples, unknowns, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ======================================================================
  // Clocks
  // ======================================================================

  bit running = 1'b0;

  initial begin : core_clock
    wait (running);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Port clock at an offset that walks against the core clock
  initial begin : port_clock_source
    wait (running);
    #(port_phase);
    forever begin
      #(port_period_ns / 2.0) reg_clk = 1'b1;
      #(port_period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  // ======================================================================
  // Output checks
  // ======================================================================

  // A reset pin is sampled at the first edge after it falls, the
  // synchronizer raises its reset at the second, and the reset output
  // registers are cleared at the third. tap_ready, res_valid and reg_ack
  // are therefore checked from the third edge on. res_last is a data
  // register without a reset that loads in every cycle of a core reset, so
  // it is checked from the release of the first core reset.
  int  core_edges_low = 0;
  int  port_edges_low = 0;
  bit  core_defined   = 1'b0;
  bit  last_defined   = 1'b0;
  bit  port_defined   = 1'b0;

  always @(posedge clk)
    core_edges_low = rst_n ? 0 : core_edges_low + 1;

  always @(posedge reg_clk)
    port_edges_low = reg_rst_n ? 0 : port_edges_low + 1;

  task automatic check_known(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      fail($sformatf("%s is %b", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n && core_edges_low >= 3) begin
      core_defined = 1'b1;
      if (tap_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("core reset: tap_ready %b, res_valid %b, both must be 0", tap_ready, res_valid));
    end
    if (core_defined) begin
      check_known("tap_ready", tap_ready);
      check_known("res_valid", res_valid);
    end
    if (last_defined)
      check_known("res_last", res_last);
  end

  always @(negedge reg_clk) begin
    if (!reg_rst_n && port_edges_low >= 3) begin
      port_defined = 1'b1;
      if (reg_ack !== 1'b0)
        fail($sformatf("port reset: reg_ack %b, must be 0", reg_ack));
    end
    if (port_defined)
      check_known("reg_ack", reg_ack);
  end

  // ======================================================================
  // Resets
  // ======================================================================

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (core_reset_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    last_defined = 1'b1;
    beats = 0;
  endtask

  task automatic port_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (port_reset_cycles)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // ======================================================================
  // Register port
  // ======================================================================

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for %s of 0x%03h", write ? "write" : "read", address));
    read_data = reg_rdata;
    reg_req   = 1'b0;
    waited    = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic check_registers(logic [31:0] threshold);
    logic [31:0] value;
    reg_access(1'b1, 10'h001, threshold, value);
    reg_access(1'b0, 10'h000, 32'd0, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    reg_access(1'b0, 10'h001, 32'd0, value);
    if (value !== threshold)
      fail($sformatf("THR_PDL reads 0x%08h, expected 0x%08h", value, threshold));
  endtask

  // ======================================================================
  // Streams
  // ======================================================================

  // The summary beat of a cycle is taken at the next edge, since res_ready is high
  always @(negedge clk) begin
    if (res_valid === 1'b1) begin
      beats++;
      if (res_last === 1'b1) begin
        if (beats % 4 != 0)
          fail($sformatf("res_last on summary beat %0d", beats));
        summaries++;
      end
    end
  end

  task automatic send_snapshot(logic [3:0] subcarrier, int seed);
    int  beat     = 0;
    int  waited   = 0;
    bit  transfer;
    @(negedge clk);
    tap_valid = 1'b1;
    while (beat < 32 && waited < SNAPSHOT_CYCLES) begin
      tap_sc   = subcarrier;
      tap_last = beat == 31;
      for (int word = 0; word < 80; word += 16)
        tap_data[word +: 16] = 16'(seed * 4093 + beat * 613 + word * 29);
      transfer = tap_ready === 1'b1;
      @(negedge clk);
      waited++;
      if (transfer)
        beat++;
    end
    if (beat < 32)
      fail($sformatf("snapshot of subcarrier %0d stopped at beat %0d", subcarrier, beat));
    tap_valid = 1'b0;
    tap_last  = 1'b0;
  endtask

  task automatic expect_summary(string when);
    int earlier = summaries;
    int waited = 0;
    while (summaries == earlier && waited < SUMMARY_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (summaries == earlier)
      fail($sformatf("no summary within %0d cycles %s", SUMMARY_CYCLES, when));
  endtask

  // ======================================================================
  // Run
  // ======================================================================

  task automatic report(string step);
    $display("%s: %0.1f ns, %0d unknown control outputs so far", step, $realtime, unknowns);
  endtask

  initial begin : main
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("port_reset_cycles=%d", port_reset_cycles));
    running = 1'b1;

    // Both resets together from power-up, where every register is unknown
    fork
      core_reset();
      port_reset();
    join
    report("both resets from power-up");
    check_registers(32'h0000_0123);
    send_snapshot(4'd5, 1);
    expect_summary("after both resets");
    report("registers and one snapshot");

    // Core reset alone, while a snapshot is in the pipeline
    send_snapshot(4'd6, 2);
    repeat (100)
      @(negedge clk);
    core_reset();
    report("core reset alone in mid-snapshot");
    check_registers(32'h0000_0456);
    send_snapshot(4'd7, 3);
    expect_summary("after the core reset");
    report("registers and one snapshot");

    // Port reset alone, with the core busy
    fork
      send_snapshot(4'd8, 4);
      port_reset();
    join
    expect_summary("across the port reset");
    report("port reset alone beside a snapshot");
    check_registers(32'h0000_0789);
    report("registers");

    // Both resets again, the port released first
    fork
      core_reset();
      port_reset();
    join
    report("both resets again");
    check_registers(32'h0000_0abc);
    send_snapshot(4'd9, 5);
    expect_summary("after the second pair of resets");
    report("registers and one snapshot");

    $display("control outputs: %0d samples, %0d unknown, %0d summaries, %0d errors", samples, unknowns, summaries,
             errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // The whole run takes about 1.6 us
  initial begin : watchdog
    #20000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
