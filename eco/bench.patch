Release 1.1 testbench: ID version 0x02, COUNT_FLAGGED on the four alarm bits, and the
runs flag_count and id_reset that check both at the ports. Applied after eco/rtl.patch.

--- a/tb/jma_tb.sv
+++ b/tb/jma_tb.sv
@@ -597,10 +597,11 @@
 
     judge_capture(record, summary_got[23], bound, best_case);
 
+    // The framing flags are sticky in ALARM but do not count as flagged
     events = {summary_got[22:20], summary_got[27:24]};
     sticky |= events;
     analyzed++;
-    if (events != 0)
+    if (events[3:0] != 0)
       flagged++;
   endfunction
 
@@ -2010,9 +2011,207 @@
   endtask
 
   // ======================================================================
+  // Run: COUNT_FLAGGED against alarms and framing flags
+  // ======================================================================
+
+  function automatic epoch_t uniform_thresholds(logic [31:0] value);
+    epoch_t thresholds;
+    thresholds        = threshold_set(0);
+    thresholds.pdl    = value[15:0];
+    thresholds.dgd    = value[15:0];
+    thresholds.disp   = value;
+    thresholds.narrow = value;
+    return thresholds;
+  endfunction
+
+  function automatic logic [2:0] case_flags(int index);
+    logic [255:0] summary;
+    summary = case_summary(index);
+    return summary[22:20];
+  endfunction
+
+  // What COUNT_FLAGGED, COUNT_ANALYZED and ALARM gain is worked out from the vectors alone,
+  // so a scoreboard that counted by the wrong rule cannot hide a wrong counter
+  task automatic count_phase(string what, int cases [$], epoch_t thresholds);
+    logic [31:0] analyzed_before;
+    logic [31:0] flagged_before;
+    logic [31:0] value;
+    logic [6:0]  events;
+    logic [3:0]  alarms;
+    int          want_flagged;
+    if (cases.size() == 0) begin
+      fail($sformatf("no vector gives summaries with %s", what));
+      return;
+    end
+    drain();
+    reg_write(ADDR_THR_PDL, 32'(thresholds.pdl));
+    reg_write(ADDR_THR_DGD, 32'(thresholds.dgd));
+    reg_write(ADDR_THR_DISP, thresholds.disp);
+    reg_write(ADDR_THR_NARROW, thresholds.narrow);
+    reg_write(ADDR_ALARM, 32'h7F);
+    sticky = '0;
+    reg_read(ADDR_COUNT_ALL, analyzed_before);
+    reg_read(ADDR_COUNT_FLAG, flagged_before);
+
+    events       = '0;
+    want_flagged = 0;
+    foreach (cases[i]) begin
+      alarms = alarms_of(case_summary(cases[i]), thresholds);
+      events |= {case_flags(cases[i]), alarms};
+      if (alarms != 0)
+        want_flagged++;
+      send(cases[i], 4'(pick(RNG_MAIN, 16)), (pick(RNG_MAIN, 3) == 0) ? pick(RNG_MAIN, 20) : 0);
+    end
+    drain();
+    wait_cycles(40);
+
+    reg_read(ADDR_COUNT_FLAG, value);
+    if (value - flagged_before != 32'(want_flagged))
+      fail($sformatf("COUNT_FLAGGED after summaries with %s: rose by %0d over %0d summaries, expected %0d", what,
+                     value - flagged_before, cases.size(), want_flagged));
+    reg_read(ADDR_COUNT_ALL, value);
+    if (value - analyzed_before != 32'(cases.size()))
+      fail($sformatf("COUNT_ANALYZED after summaries with %s: rose by %0d, expected %0d", what,
+                     value - analyzed_before, cases.size()));
+    reg_check(ADDR_ALARM, 32'(events), $sformatf("ALARM after summaries with %s", what));
+    note($sformatf("%0d summaries with %s, %0d of them with an alarm, ALARM %h", cases.size(), what, want_flagged,
+                   events));
+  endtask
+
+  task automatic run_flag_count();
+    epoch_t quiet;
+    epoch_t reset_thresholds;
+    epoch_t low_thresholds;
+    int     flags_only [$];
+    int     both [$];
+    int     alarms_only [$];
+    quiet            = uniform_thresholds(32'hFFFF_FFFF);
+    reset_thresholds = threshold_set(0);
+    low_thresholds   = threshold_set(1);
+    stall_percent = 10;
+    ready_mode    = READY_RANDOM;
+    ready_percent = 70;
+
+    // Flags with every alarm held off, framed snapshots between them
+    foreach (malformed_cases[i]) begin
+      if (case_flags(malformed_cases[i]) != 0)
+        flags_only.push_back(malformed_cases[i]);
+      if (pick(RNG_MAIN, 3) == 0)
+        flags_only.push_back(workload_cases[pick(RNG_MAIN, workload_cases.size())]);
+    end
+    count_phase("framing flags and no alarm", flags_only, quiet);
+
+    // Flags and alarms together, at the reset thresholds
+    foreach (malformed_cases[i])
+      if (case_flags(malformed_cases[i]) != 0 && alarms_of(case_summary(malformed_cases[i]), reset_thresholds) != 0)
+        both.push_back(malformed_cases[i]);
+    count_phase("framing flags and alarms", both, reset_thresholds);
+
+    // Alarms alone, on framed snapshots
+    for (int i = 0; i < 12; i++) begin
+      int index;
+      index = any_case();
+      if (case_flags(index) == 0 && alarms_of(case_summary(index), low_thresholds) != 0)
+        alarms_only.push_back(index);
+    end
+    count_phase("alarms and no framing flag", alarms_only, low_thresholds);
+
+    for (int a = ADDR_THR_PDL; a <= ADDR_THR_NARROW; a++)
+      reg_write(10'(a), reset_value(10'(a), pipes));
+    reg_write(ADDR_ALARM, 32'h7F);
+    sticky        = '0;
+    stall_percent = 0;
+    ready_mode    = READY_HIGH;
+  endtask
+
+  // ======================================================================
+  // Run: ID in the first access after each reset, in traffic
+  // ======================================================================
+
+  task automatic check_id_at_once(string what);
+    logic [31:0] value;
+    reg_read(ADDR_ID, value, 1'b1);
+    if (value !== reset_value(ADDR_ID, pipes))
+      fail($sformatf("ID after %s: the first access reads %h, expected %h", what, value,
+                     reset_value(ADDR_ID, pipes)));
+  endtask
+
+  // res_ready stays high, since a core reset may withdraw a beat that res_ready holds
+  task automatic run_id_reset();
+    stall_percent = 10;
+    ready_mode    = READY_HIGH;
+    for (int i = 0; i < 40; i++)
+      send(any_case(), 4'(pick(RNG_MAIN, 16)));
+
+    wait_summaries(3);
+    wait_cycles(pick(RNG_MAIN, 64));
+    note("both resets in traffic, then ID at once");
+    both_reset();
+    check_id_at_once("both resets");
+
+    wait_summaries(3);
+    wait_cycles(pick(RNG_MAIN, 64));
+    note("core reset in traffic, then ID at once");
+    core_reset();
+    check_id_at_once("rst_n alone");
+
+    wait_summaries(3);
+    wait_cycles(pick(RNG_MAIN, 64));
+    note("port reset in traffic, then ID at once");
+    port_reset();
+    check_id_at_once("reg_rst_n alone");
+
+    wait_summaries(3);
+    wait_cycles(pick(RNG_MAIN, 64));
+    note("both resets in traffic with reg_rst_n released last, then ID at once");
+    both_reset(8.0);
+    check_id_at_once("both resets with reg_rst_n released last");
+    drain();
+    stall_percent = 0;
+  endtask
+
+  // ======================================================================
   // Sequence
   // ======================================================================
 
+  string tests [$];
+
+  function automatic void split_tests();
+    int start;
+    start = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        tests.push_back(test.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  function automatic int watchdog_share(string name);
+    case (name)
+      "reset_sweep", "registers": return 1500;
+      default:                    return 400;
+    endcase
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload":     run_workload();
+      "fifo":         run_fifo();
+      "stalls":       run_stalls();
+      "malformed":    run_malformed();
+      "backpressure": run_backpressure();
+      "registers":    run_registers();
+      "midpass":      run_midpass();
+      "directed":     run_directed();
+      "resets":       run_resets();
+      "reset_sweep":  run_reset_sweep();
+      "port_reset":   run_port_reset();
+      "flag_count":   run_flag_count();
+      "id_reset":     run_id_reset();
+      default:        fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin : main
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
@@ -2025,10 +2224,12 @@
     clk_high  = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
     clk_low   = period_ns - clk_high;
     reg_phase = real'(pick(RNG_MAIN, 5000)) / 1000.0;
-    case (test)
-      "reset_sweep", "registers": watchdog_us = 1500;
-      default:                    watchdog_us = 400;
-    endcase
+
+    // Several tests joined by commas run in turn on one block
+    split_tests();
+    watchdog_us = 0;
+    foreach (tests[i])
+      watchdog_us += watchdog_share(tests[i]);
     if (pipes < 4)
       watchdog_us = watchdog_us * 4;
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
@@ -2042,20 +2243,8 @@
     setup_done = 1'b1;
 
     initial_reset();
-    case (test)
-      "workload":     run_workload();
-      "fifo":         run_fifo();
-      "stalls":       run_stalls();
-      "malformed":    run_malformed();
-      "backpressure": run_backpressure();
-      "registers":    run_registers();
-      "midpass":      run_midpass();
-      "directed":     run_directed();
-      "resets":       run_resets();
-      "reset_sweep":  run_reset_sweep();
-      "port_reset":   run_port_reset();
-      default:        fail($sformatf("unknown test %s", test));
-    endcase
+    foreach (tests[i])
+      run_test(tests[i]);
     drain();
     note($sformatf("%0d snapshots sent, %0d summaries checked, %0d core resets", snapshots_sent, summaries_seen,
                    core_resets));
--- a/tb/jma_tb_pkg.sv
+++ b/tb/jma_tb_pkg.sv
@@ -48,6 +48,8 @@
 
   localparam logic [31:0] CAP_ARM = 32'h0000_0100;
 
+  localparam logic [7:0] ID_VERSION = 8'h02;
+
   // Writable bits of each register, 0 for read-only ones
   function automatic logic [31:0] write_mask(logic [9:0] addr);
     case (addr)
@@ -60,7 +62,7 @@
 
   function automatic logic [31:0] reset_value(logic [9:0] addr, int pipes);
     case (addr)
-      ADDR_ID:         return {16'h4A4D, 8'h01, 5'd0, 3'(pipes)};
+      ADDR_ID:         return {16'h4A4D, ID_VERSION, 5'd0, 3'(pipes)};
       ADDR_THR_PDL:    return RESET_THR_PDL;
       ADDR_THR_DGD:    return RESET_THR_DGD;
       ADDR_THR_DISP:   return RESET_THR_DISP;
--- a/tb/jma_xprop_tb.sv
+++ b/tb/jma_xprop_tb.sv
@@ -6,7 +6,7 @@
 
 module jma_xprop_tb;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4A4D_0104;
+  localparam logic [31:0] ID_VALUE        = 32'h4A4D_0204;
   localparam int          ACK_TIMEOUT     = 40;
   localparam int          SUMMARY_CYCLES  = 2000;
   localparam int          SNAPSHOT_CYCLES = 1000;
--- a/tests/unit/regs/jma_regs_tb.sv
+++ b/tests/unit/regs/jma_regs_tb.sv
@@ -37,7 +37,7 @@
   localparam logic [9:0] COUNT_ANALYZED = 10'h009;
   localparam logic [9:0] COUNT_FLAGGED  = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE       = 32'h4A4D_0100 | FFT_PIPES;
+  localparam logic [31:0] ID_VALUE       = 32'h4A4D_0200 | FFT_PIPES;
   localparam logic [31:0] THR_PDL_RESET  = 32'h0000_0600;
   localparam logic [31:0] THR_DGD_RESET  = 32'h0000_0400;
   localparam logic [31:0] THR_DISP_RESET = 32'h0010_0000;
@@ -352,7 +352,7 @@
       // Summary events
       if (sum_written & ~rst) begin
         analyzed_expected++;
-        if (|{sum_flags, sum_alarms}) begin
+        if (|sum_alarms) begin
           flagged_expected++;
         end
       end
@@ -761,6 +761,7 @@
     check_reg("COUNT_ANALYZED with ties", COUNT_ANALYZED, analyzed_expected);
     check_reg("COUNT_FLAGGED with ties", COUNT_FLAGGED, flagged_expected);
     expect_equal("analyzed events with ties", analyzed_expected, 5);
+    expect_equal("flagged events with ties", flagged_expected, 3);
 
     // Counters wrap
     force u_regs.count_analyzed = 32'hFFFF_FFFF;
@@ -769,7 +770,7 @@
     #(CORE_DRIVE_PS);
     release u_regs.count_analyzed;
     release u_regs.count_flagged;
-    summary_event(7'h40);
+    summary_event(7'h41);
     check_reg("COUNT_ANALYZED wrapped", COUNT_ANALYZED, 32'd0);
     check_reg("COUNT_FLAGGED wrapped", COUNT_FLAGGED, 32'd0);
     analyzed_expected = 0;
@@ -777,15 +778,34 @@
     summary_event(7'h00);
     check_reg("COUNT_ANALYZED after wrap", COUNT_ANALYZED, 32'd1);
     check_reg("COUNT_FLAGGED after wrap", COUNT_FLAGGED, 32'd0);
-    check_reg("ALARM after wrap", ALARM, 32'h72);
+    check_reg("ALARM after wrap", ALARM, 32'h73);
 
     // Clearing zero bits changes nothing
     write_reg(ALARM, 32'h0000_0000);
-    check_reg("ALARM after zero write", ALARM, 32'h72);
+    check_reg("ALARM after zero write", ALARM, 32'h73);
     write_reg(ALARM, 32'h0000_007F);
     check_reg("ALARM cleared", ALARM, 32'h00);
   endtask
 
+  // Only the four alarm bits count, whatever the framing flags
+  task automatic test_flag_rule();
+    logic [31:0] flagged_before;
+    logic [31:0] flagged_after;
+    logic [6:0]  bits;
+
+    $display("%0t ps: COUNT_FLAGGED over every alarm and flag pattern", $time);
+    for (int pattern = 0; pattern < 128; pattern++) begin
+      bits = 7'(pattern);
+      read_reg(COUNT_FLAGGED, flagged_before);
+      summary_event(bits);
+      read_reg(COUNT_FLAGGED, flagged_after);
+      expect_equal($sformatf("COUNT_FLAGGED after a summary with bits 0x%02h", bits), flagged_after - flagged_before,
+                   (bits[3:0] != 4'd0) ? 64'd1 : 64'd0);
+    end
+    check_reg("ALARM after every pattern", ALARM, 32'h7F);
+    write_reg(ALARM, 32'h0000_007F);
+  endtask
+
   task automatic test_arm();
     bit          captured;
     bit          buffer;
@@ -1379,6 +1399,7 @@
     check_reset_values();
     test_access_types();
     test_alarms();
+    test_flag_rule();
     test_arm();
     test_commit_sampling();
     test_window();
