// ----------------------------------------------------------------------
// jma_tb.sv   Self-checking top-level testbench of pennar_jma
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module jma_tb;

  import jma_tb_pkg::*;

  // ======================================================================
  // Block under test
  // ======================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        tap_valid = 1'b0;
  logic        tap_last  = 1'b0;
  logic [3:0]  tap_sc    = '0;
  logic [79:0] tap_data  = '0;
  logic        tap_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [9:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ======================================================================
  // Settings
  // ======================================================================

  localparam int     RNG_TAP        = 0;
  localparam int     RNG_READY      = 1;
  localparam int     RNG_HOST       = 2;
  localparam int     RNG_MAIN       = 3;
  localparam int     HOST_TIMEOUT   = 4000;
  localparam int     ACK_REGISTER_EDGES = 6;
  localparam int     ACK_WINDOW_EDGES   = 16;
  localparam int     ACK_FALL_EDGES     = 2;
  localparam int     DRAIN_CYCLES   = 6000;
  localparam longint LATENCY_MARGIN = 16;
  localparam int     WARMUP         = 16;
  localparam real    SETTLE         = 0.05;

  string       test        = "workload";
  int          seed        = 1;
  int          pipes       = 4;
  real         period_ns   = 0.709;
  real         clk_high    = 0.354;
  real         clk_low     = 0.355;
  real         reg_phase   = 0.0;
  int          max_errors  = 10;
  int          stop_after  = 3000;
  int          watchdog_us = 400;
  bit          setup_done  = 1'b0;
  logic [63:0] rng [4]     = '{64'h1, 64'h2, 64'h3, 64'h4};

  function automatic logic [31:0] draw(int stream);
    rng[stream] = next_state(rng[stream]);
    return state_value(rng[stream]);
  endfunction

  function automatic int pick(int stream, int count);
    return int'(draw(stream) % 32'(count));
  endfunction

  function automatic bit chance(int stream, int percent);
    return pick(stream, 100) < percent;
  endfunction

  // ======================================================================
  // Clocks
  // ======================================================================

  longint cycle = 0;

  initial begin : core_clock
    wait (setup_done);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  // Independent source at a random phase to the core clock
  initial begin : port_clock
    wait (setup_done);
    #(reg_phase);
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ======================================================================
  // Verdict
  // ======================================================================

  int     errors      = 0;
  bit     finished    = 1'b0;
  longint first_error = 0;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    if (errors == 0)
      first_error = cycle;
    errors++;
    if (errors <= max_errors)
      $display("BENCH FAIL cycle %0d (%0t): %s", cycle, $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  // A failing run stops soon, so that faulty designs cost little time
  always @(posedge clk)
    if (errors >= max_errors || (errors > 0 && cycle > first_error + stop_after))
      finish_bench();

  initial begin : watchdog
    wait (setup_done);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test, watchdog_us));
    finish_bench();
  end

  // ======================================================================
  // Vectors from the model
  // ======================================================================

  logic [87:0] beat_mem [MAX_CASES * MAX_BEATS];
  logic [63:0] case_mem [HEADER_WORDS + MAX_CASES * CASE_WORDS];
  logic [63:0] word_mem [MAX_CASES * BIN_WORDS];
  int          case_count = 0;
  int          workload_cases  [$];
  int          random_cases    [$];
  int          malformed_cases [$];
  int          directed_cases  [$];

  function automatic logic [63:0] case_word(int index, int word);
    return case_mem[HEADER_WORDS + index * CASE_WORDS + word];
  endfunction

  function automatic int case_beats(int index);
    return int'(case_word(index, 0) & 64'hFF);
  endfunction

  function automatic logic [3:0] case_sc(int index);
    return case_word(index, 0) >> 12;
  endfunction

  function automatic logic [15:0] case_step(int index);
    return case_word(index, 0) >> 16;
  endfunction

  function automatic int case_group(int index);
    return int'((case_word(index, 0) >> 48) & 64'hF);
  endfunction

  function automatic int case_twin(int index);
    return int'(case_word(index, 5) & 64'hFFFF);
  endfunction

  function automatic logic [255:0] case_summary(int index);
    return {case_word(index, 4), case_word(index, 3), case_word(index, 2), case_word(index, 1)};
  endfunction

  function automatic epoch_t threshold_set(int set);
    epoch_t thresholds;
    logic [63:0] low;
    logic [63:0] high;
    low  = case_mem[1 + 2 * set];
    high = case_mem[2 + 2 * set];
    thresholds.pdl    = low[15:0];
    thresholds.dgd    = low[31:16];
    thresholds.disp   = low[63:32];
    thresholds.narrow = high[31:0];
    thresholds.step   = RESET_STEP[15:0];
    thresholds.began  = 0;
    thresholds.acked  = 0;
    return thresholds;
  endfunction

  // Same taps under the step in force, or -1 where no vector exists
  function automatic int case_for_step(int index, logic [15:0] step);
    if (case_step(index) == step)
      return index;
    if (case_step(case_twin(index)) == step)
      return case_twin(index);
    return -1;
  endfunction

  task automatic load_vectors();
    $readmemh("tests/cases/bench_cases.hex", case_mem);
    $readmemh("tests/cases/bench_beats.hex", beat_mem);
    $readmemh("tests/cases/bench_words.hex", word_mem);
    case_count = int'(case_mem[0]);
    if (case_count <= 0 || case_count > MAX_CASES) begin
      fail($sformatf("vector files unreadable (case count %0d)", case_count));
      finish_bench();
    end
    for (int index = 0; index < case_count; index++) begin
      case (case_group(index))
        GROUP_WORKLOAD:  workload_cases.push_back(index);
        GROUP_RANDOM:    random_cases.push_back(index);
        GROUP_MALFORMED: malformed_cases.push_back(index);
        default:         directed_cases.push_back(index);
      endcase

      // The alarm rule of the testbench against the model's
      for (int set = 0; set < 3; set++) begin
        logic [3:0] model_bits;
        model_bits = case_word(index, 0) >> (32 + 4 * set);
        if (alarms_of(case_summary(index), threshold_set(set)) != model_bits)
          fail($sformatf("alarm rule differs from the model on case %0d, threshold set %0d", index, set));
      end
    end
  endtask

  // ======================================================================
  // Scoreboard state
  // ======================================================================

  snapshot_t   expected [$];
  epoch_t      epochs [$];
  int          epoch_floor   = 0;
  logic [15:0] seq_next      = '0;
  longint      latency       = 0;
  bit          latency_known = 1'b0;

  // Capture arm and its outcome
  bit          arm_active      = 1'b0;
  logic [3:0]  arm_select      = '0;
  longint      arm_began       = 0;
  longint      arm_acked       = NEVER;
  bit          capture_pending = 1'b0;
  int          capture_case    = -1;
  logic [15:0] capture_seq     = '0;
  int          capture_buffer  = -1;
  logic [15:0] done_seq        = '0;
  int          previous_case   = -1;
  int          captures        = 0;

  // Register shadows and summary bookkeeping since the last core reset
  logic [31:0] shadow [REGISTERS];
  logic [6:0]  sticky          = '0;
  int          analyzed        = 0;
  int          flagged         = 0;
  int          summaries_seen  = 0;
  longint      first_beats [$];
  longint      judged_t_last   = 0;
  int          core_resets     = 0;

  function automatic void reset_shadows();
    for (int a = 0; a < REGISTERS; a++)
      shadow[a] = reset_value(10'(a), pipes);
  endfunction

  function automatic epoch_t current_epoch();
    return epochs[epochs.size() - 1];
  endfunction

  // Everything that a core reset clears
  function automatic void clear_core_state();
    epoch_t base;
    expected.delete();
    epochs.delete();
    base = threshold_set(0);
    base.began = 0;
    base.acked = 0;
    epochs.push_back(base);
    epoch_floor     = 0;
    seq_next        = '0;
    arm_active      = 1'b0;
    arm_acked       = NEVER;
    capture_pending = 1'b0;
    capture_buffer  = 0;
    done_seq        = '0;
    previous_case   = -1;
    sticky          = '0;
    analyzed        = 0;
    flagged         = 0;
    reset_shadows();
  endfunction

  // ======================================================================
  // Tap stream source
  // ======================================================================

  typedef struct {
    int         case_index;
    logic [3:0] sc;
    int         gap;
  } send_t;

  send_t       send_queue [$];
  int          source_case     = -1;
  int          source_beat     = 0;
  int          source_count    = 0;
  int          source_end      = 0;
  int          source_gap      = 0;
  logic [3:0]  source_sc       = '0;
  logic [3:0]  source_flip     = '0;
  longint      source_t_first  = 0;
  bit          source_hold     = 1'b1;
  int          stall_percent   = 0;
  int          snapshots_sent  = 0;
  int          stall_run       = 0;
  int          outstanding_limit = 0;
  int          longest_stall   = 0;

  function automatic bit source_idle();
    return source_case < 0 && send_queue.size() == 0;
  endfunction

  function automatic void send(int index, logic [3:0] sc, int gap = 0);
    send_t entry;
    entry.case_index = index;
    entry.sc         = sc;
    entry.gap        = gap;
    send_queue.push_back(entry);
  endfunction

  function automatic void send_own(int index, int gap = 0);
    send(index, case_sc(index), gap);
  endfunction

  function automatic void source_load();
    send_t entry;
    entry = send_queue.pop_front();
    source_case  = entry.case_index;
    source_beat  = 0;
    source_count = case_beats(entry.case_index);
    source_end   = (source_count > 32) ? 31 : source_count - 1;
    source_sc    = entry.sc;
    source_flip  = case_sc(entry.case_index) ^ entry.sc;
    source_gap   = entry.gap;
  endfunction

  function automatic void drive_beat();
    logic [87:0] beat;
    beat = beat_mem[source_case * MAX_BEATS + source_beat];
    tap_valid <= 1'b1;
    tap_data  <= beat[79:0];
    tap_sc    <= beat[83:80] ^ source_flip;
    tap_last  <= beat[84];
  endfunction

  function automatic void drive_idle();
    tap_valid <= 1'b0;
    tap_data  <= {draw(RNG_TAP), draw(RNG_TAP), draw(RNG_TAP)};
    tap_sc    <= 4'(draw(RNG_TAP));
    tap_last  <= draw(RNG_TAP) >> 31;
  endfunction

  // Beat n of the snapshot was taken; its record is made on the beat that ends it
  function automatic void source_accept();
    snapshot_t record;
    if (source_beat == 0)
      source_t_first = cycle;
    if (source_beat == source_end) begin
      record.case_index = source_case;
      record.sc         = source_sc;
      record.seq        = seq_next;
      record.t_first    = source_t_first;
      record.t_last     = cycle;
      expected.push_back(record);
      if (outstanding_limit > 0 && expected.size() > outstanding_limit)
        fail($sformatf("%0d snapshots taken without their summaries, beyond eight summaries and two slots",
                       expected.size()));
      seq_next++;
      snapshots_sent++;
    end
    source_beat++;
    if (source_beat == source_count)
      source_case = -1;
  endfunction

  // Present the next queued beat at once, in the first cycle after a reset
  function automatic void source_start_now();
    source_hold = 1'b0;
    if (source_case < 0 && send_queue.size() > 0) begin
      source_load();
      source_gap = 0;
      drive_beat();
    end
  endfunction

  always @(posedge clk) begin : tap_source
    if (tap_valid && tap_ready === 1'b1 && source_case >= 0)
      source_accept();

    if (tap_valid && tap_ready !== 1'b1)
      stall_run++;
    else
      stall_run = 0;
    if (stall_run > longest_stall)
      longest_stall = stall_run;

    if (source_hold) begin
      source_case = -1;
      source_gap  = 0;
      drive_idle();
    end else if (!(tap_valid && tap_ready !== 1'b1)) begin
      if (source_case < 0 && source_gap == 0 && send_queue.size() > 0)
        source_load();
      if (source_gap > 0) begin
        source_gap--;
        drive_idle();
      end else if (source_case >= 0 && !chance(RNG_TAP, stall_percent))
        drive_beat();
      else
        drive_idle();
    end
  end

  // ======================================================================
  // Result stream monitor
  // ======================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;

  int           ready_mode    = READY_HIGH;
  int           ready_percent = 50;
  bit           monitor_on    = 1'b0;
  bit           held_valid    = 1'b0;
  logic [64:0]  held_beat     = '0;
  logic [255:0] summary_got   = '0;
  int           summary_index = 0;
  longint       summary_t     = 0;

  function automatic logic next_ready();
    case (ready_mode)
      READY_LOW:    return 1'b0;
      READY_TOGGLE: return ~res_ready;
      READY_RANDOM: return chance(RNG_READY, ready_percent);
      default:      return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin : result_monitor
    if (monitor_on) begin
      if ($isunknown(res_valid))
        fail("res_valid is unknown");
      if (held_valid && (res_valid !== 1'b1 || {res_last, res_data} !== held_beat))
        fail("result beat withdrawn or changed before res_ready took it");
      if (res_valid === 1'b1 && res_ready)
        take_beat();
      held_valid = (res_valid === 1'b1) && !res_ready;
      held_beat  = {res_last, res_data};
    end else begin
      held_valid    = 1'b0;
      summary_index = 0;
    end
    res_ready <= next_ready();
  end

  function automatic void take_beat();
    if (summary_index == 0)
      summary_t = cycle;
    summary_got[64 * summary_index +: 64] = res_data;
    if (res_last !== (summary_index == 3))
      fail($sformatf("res_last is %b on summary beat %0d", res_last, summary_index));
    summary_index++;
    if (summary_index == 4) begin
      summary_index = 0;
      judge_summary();
    end
  endfunction

  function automatic logic [255:0] expected_summary(int index, snapshot_t record, epoch_t state);
    logic [255:0] want;
    want        = case_summary(index);
    want[3:0]   = record.sc;
    want[19:4]  = record.seq;
    want[27:24] = alarms_of(want, state);
    return want;
  endfunction

  // Register values in force at commit.
  // The testbench cannot see the commit, so each summary is checked against every register
  // state that can have been sampled for it. The commit falls between the snapshot's last beat
  // and the summary's first beat less the idle latency (with a margin for the idle delay to the
  // commit). A write whose request rose after that bound cannot apply, so snapshots that
  // committed before the write began are held exactly to the old value. A write acknowledged
  // before the last beat has applied, so snapshots that started after the acknowledge are held
  // exactly to the new value. In between, either value passes, and the states sampled by
  // successive snapshots must not go backwards.
  function automatic void judge_summary();
    snapshot_t    record;
    longint       bound;
    int           best;
    int           fallback;
    int           best_case;
    bit           older;
    logic [255:0] want;
    logic [255:0] fallback_want;
    logic [255:0] mask;
    logic [6:0]   events;

    if (expected.size() == 0) begin
      fail($sformatf("summary with no snapshot outstanding: %h", summary_got));
      return;
    end
    record = expected.pop_front();
    summaries_seen++;
    first_beats.push_back(summary_t);
    judged_t_last = record.t_last;

    bound = latency_known ? summary_t - latency + LATENCY_MARGIN : summary_t;
    mask  = ~(256'(1) << 23);
    best = -1;
    fallback = -1;
    best_case = record.case_index;
    older = 1'b0;
    for (int e = 0; e < epochs.size(); e++) begin
      int index;
      if (e > 0 && epochs[e].began > bound)
        continue;
      if (e + 1 < epochs.size() && epochs[e + 1].acked <= record.t_last)
        continue;
      index = case_for_step(record.case_index, epochs[e].step);
      if (index < 0)
        continue;
      want = expected_summary(index, record, epochs[e]);
      if (fallback < 0) begin
        fallback = e;
        fallback_want = want;
      end
      if ((want & mask) == (summary_got & mask)) begin
        if (e >= epoch_floor && best < 0) begin
          best = e;
          best_case = index;
        end else if (e < epoch_floor)
          older = 1'b1;
      end
    end

    if (best >= 0)
      epoch_floor = best;
    else if (older)
      fail($sformatf("summary seq %0d matches only a register state older than an earlier snapshot's", record.seq));
    else if (fallback < 0)
      fail($sformatf("summary seq %0d: no vector for the step values that can be in force", record.seq));
    else
      fail($sformatf("summary seq %0d (case %0d, sc %0d, last beat at cycle %0d):%s", record.seq, record.case_index,
                     record.sc, record.t_last, summary_diff(fallback_want & mask, summary_got & mask)));

    judge_capture(record, summary_got[23], bound, best_case);

    events = {summary_got[22:20], summary_got[27:24]};
    sticky |= events;
    analyzed++;
    if (events != 0)
      flagged++;
  endfunction

  // Only the first snapshot of the armed subcarrier that commits after the arm is captured
  function automatic void judge_capture(snapshot_t record, logic captured, longint bound, int index);
    if (arm_active && record.sc == arm_select) begin
      if (captured) begin
        if (bound < arm_began)
          fail($sformatf("summary seq %0d captured although it committed before the arm was written", record.seq));
        arm_active      = 1'b0;
        capture_pending = 1'b1;
        previous_case   = capture_case;
        capture_case    = index;
        capture_seq     = record.seq;
        captures++;
      end else if (record.t_last >= arm_acked)
        fail($sformatf("summary seq %0d of armed subcarrier %0d not captured", record.seq, record.sc));
    end else if (captured)
      fail($sformatf("summary seq %0d (sc %0d) captured with no capture armed for it", record.seq, record.sc));
  endfunction

  // ======================================================================
  // Resets
  // ======================================================================

  bit     core_in_reset   = 1'b0;
  bit     port_in_reset   = 1'b0;
  bit     port_monitor_on = 1'b0;
  realtime core_reset_fell = 0.0;
  realtime core_released   = 0.0;
  realtime port_released   = 0.0;
  realtime req_rose_at     = 0.0;

  // The core's outputs may still move for the synchronizer's two edges and the output register's one
  always @(posedge clk)
    if (core_in_reset && (tap_ready !== 1'b0 || res_valid !== 1'b0))
      fail($sformatf("tap_ready %b res_valid %b while the core is in reset", tap_ready, res_valid));

  always @(posedge reg_clk)
    if (port_in_reset && (reg_ack !== 1'b0 || reg_rdata !== '0))
      fail($sformatf("reg_ack %b reg_rdata %h while the port is in reset", reg_ack, reg_rdata));

  // tap_ready may rise only from the third clk edge after rst_n rises
  int release_edges = 0;

  always @(posedge clk)
    if (release_edges > 0) begin
      if (tap_ready !== 1'b0)
        fail($sformatf("tap_ready high %0d clk edges after rst_n rose", 4 - release_edges));
      release_edges--;
    end

  function automatic real core_fraction();
    return period_ns * real'(10 + pick(RNG_MAIN, 80)) / 100.0;
  endfunction

  function automatic real port_fraction();
    return 5.0 * real'(10 + pick(RNG_MAIN, 80)) / 100.0;
  endfunction

  function automatic void core_reset_assert();
    rst_n           = 1'b0;
    core_reset_fell = $realtime;
    source_hold     = 1'b1;
    core_resets++;
  endfunction

  // Exactly `edges` rising edges of clk see the pin low
  task automatic core_reset_hold(int edges);
    repeat (4) @(posedge clk);
    #(SETTLE);
    monitor_on    = 1'b0;
    core_in_reset = 1'b1;
    clear_core_state();
    repeat (edges - 4) @(posedge clk);
    #(core_fraction());
    rst_n         = 1'b1;
    core_released = $realtime;
    core_in_reset = 1'b0;
    release_edges = 3;
    monitor_on    = 1'b1;
    source_start_now();
  endtask

  task automatic core_reset(int edges = 32);
    @(posedge clk);
    #(core_fraction());
    core_reset_assert();
    core_reset_hold(edges);
  endtask

  bit host_abort = 1'b0;

  function automatic void port_reset_assert();
    reg_rst_n  = 1'b0;
    host_abort = 1'b1;
    reg_req    = 1'b0;
  endfunction

  task automatic port_reset_hold(int edges);
    repeat (3) @(posedge reg_clk);
    #(SETTLE);
    port_in_reset = 1'b1;
    repeat (edges - 3) @(posedge reg_clk);
    #(port_fraction());
    host_abort    = 1'b0;
    port_in_reset = 1'b0;
    port_released = $realtime;
    reg_rst_n     = 1'b1;
  endtask

  task automatic port_reset(int edges = 4);
    @(posedge reg_clk);
    #(port_fraction());
    port_reset_assert();
    port_reset_hold(edges);
  endtask

  // With port_delay the port reset falls later and ends after the core reset
  task automatic both_reset(real port_delay = 0.0);
    @(posedge reg_clk);
    #(port_fraction());
    core_reset_assert();
    fork
      core_reset_hold(32);
      begin
        #(port_delay);
        port_reset_assert();
        port_reset_hold(4);
      end
    join
  endtask

  // Both pins low from time zero, at their minimum lengths
  task automatic initial_reset();
    fork
      begin
        repeat (4) @(posedge clk);
        #(SETTLE);
        core_in_reset = 1'b1;
        $asserton;
        repeat (28) @(posedge clk);
        #(core_fraction());
        rst_n         = 1'b1;
        core_released = $realtime;
        core_in_reset = 1'b0;
        release_edges = 3;
      end
      begin
        repeat (3) @(posedge reg_clk);
        #(SETTLE);
        port_in_reset = 1'b1;
        @(posedge reg_clk);
        #(port_fraction());
        reg_rst_n     = 1'b1;
        port_released = $realtime;
        port_in_reset = 1'b0;
      end
    join
    clear_core_state();
    monitor_on      = 1'b1;
    port_monitor_on = 1'b1;
    source_hold     = 1'b0;
  endtask

  // ======================================================================
  // Register port host
  // ======================================================================

  bit     ack_owed   = 1'b0;
  logic   req_seen   = 1'b0;
  logic   ack_seen   = 1'b0;
  logic [31:0] rdata_seen = '0;
  longint host_began = 0;
  longint host_acked = 0;

  // Four-phase rules: one acknowledge per request, none while the core is in reset
  always @(posedge reg_clk) begin : ack_monitor
    if (port_monitor_on && reg_rst_n) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_req && !req_seen)
        ack_owed = 1'b1;
      if (reg_ack === 1'b1 && !ack_seen) begin
        if (!ack_owed)
          fail($sformatf("reg_ack rose with no request waiting (address %h)", reg_addr));
        if (core_in_reset && req_rose_at > core_reset_fell)
          fail($sformatf("access to %h completed while the core is in reset", reg_addr));
        ack_owed = 1'b0;
      end
      if (reg_ack === 1'b0 && ack_seen && req_seen && reg_req)
        fail("reg_ack fell while reg_req was high");
      if (reg_rdata !== rdata_seen && !(reg_ack === 1'b1 && !ack_seen && !reg_we))
        fail($sformatf("reg_rdata changed from %h to %h outside the completion of a read", rdata_seen, reg_rdata));
    end else
      ack_owed = reg_req;
    req_seen   = reg_req;
    ack_seen   = reg_ack;
    rdata_seen = reg_rdata;
  end

  localparam int TRACK_NONE   = 0;
  localparam int TRACK_EPOCH  = 1;
  localparam int TRACK_ARM    = 2;
  localparam int TRACK_DISARM = 3;

  epoch_t pending_state;

  // One access. `now` raises the request at once instead of at the next edge of reg_clk.
  task automatic host_access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit done, input bit now = 1'b0,
                             input int track = TRACK_NONE, input int hold = 0);
    int     waited;
    int     resets;
    bit     timed;
    epoch_t state;
    done  = 1'b0;
    rdata = 'x;
    if (!now)
      @(negedge reg_clk);
    if (host_abort)
      return;
    state  = pending_state;
    resets = core_resets;
    timed  = !now && rst_n && reg_rst_n && $realtime > core_released + 6.0 * period_ns &&
             $realtime > port_released + 15.0;
    reg_req     = 1'b1;
    reg_we      = we;
    reg_addr    = addr;
    reg_wdata   = wdata;
    req_rose_at  = $realtime;
    host_began   = cycle;
    case (track)
      TRACK_EPOCH: begin
        state.began = cycle;
        state.acked = NEVER;
        epochs.push_back(state);
      end
      TRACK_ARM: begin
        arm_active = 1'b1;
        arm_select = wdata[3:0];
        arm_began  = cycle;
        arm_acked  = NEVER;
      end
      default: ;
    endcase

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (host_abort) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1)
        break;
      waited++;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h", we ? "write" : "read", addr));
        reg_req = 1'b0;
        return;
      end
    end
    rdata      = reg_rdata;
    host_acked = cycle;
    timed = timed && rst_n && core_resets == resets;
    if (timed && waited + 1 > (addr[9] ? ACK_WINDOW_EDGES : ACK_REGISTER_EDGES))
      fail($sformatf("reg_ack for %h rose %0d reg_clk cycles after reg_req, specified at most %0d", addr,
                     waited + 1, addr[9] ? ACK_WINDOW_EDGES : ACK_REGISTER_EDGES));
    case (track)
      TRACK_EPOCH:  epochs[epochs.size() - 1].acked = cycle;
      TRACK_ARM:    arm_acked = cycle;
      TRACK_DISARM: arm_active = 1'b0;
      default: ;
    endcase
    repeat (hold) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        fail("reg_ack fell while reg_req was held high");
    end
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (host_abort)
        return;
      if (reg_ack === 1'b0)
        break;
      waited++;
      if (waited > HOST_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after access to %h", addr));
        return;
      end
    end
    if (timed && waited + 1 > ACK_FALL_EDGES)
      fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req, specified at most %0d", waited + 1,
                     ACK_FALL_EDGES));
    reg_we    = draw(RNG_HOST) >> 31;
    reg_addr  = 10'(draw(RNG_HOST));
    reg_wdata = draw(RNG_HOST);
    done = 1'b1;
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] data, input bit now = 1'b0);
    bit done;
    host_access(1'b0, addr, '0, data, done, now);
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] data, input bit now = 1'b0);
    logic [31:0] unused;
    bit          done;
    epoch_t      state;
    int          track;
    track = TRACK_NONE;
    state = current_epoch();
    if (addr >= ADDR_THR_PDL && addr <= ADDR_STEP) begin
      case (addr)
        ADDR_THR_PDL:    state.pdl    = data[15:0];
        ADDR_THR_DGD:    state.dgd    = data[15:0];
        ADDR_THR_DISP:   state.disp   = data;
        ADDR_THR_NARROW: state.narrow = data;
        default:         state.step   = data[15:0];
      endcase
      track = TRACK_EPOCH;
    end else if (addr == ADDR_CAP_CTRL)
      track = data[8] ? TRACK_ARM : TRACK_DISARM;
    pending_state = state;
    host_access(1'b1, addr, data, unused, done, now, track);
    if (addr < REGISTERS && write_mask(addr) != 0)
      shadow[addr] = data & write_mask(addr);
  endtask

  task automatic reg_check(input logic [9:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, got, want));
  endtask

  // ======================================================================
  // Common sequences
  // ======================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_summaries(int count);
    int target;
    target = summaries_seen + count;
    while (summaries_seen < target && !finished && !(source_idle() && expected.size() == 0))
      @(posedge clk);
  endtask

  // Every queued snapshot must be sent and every summary must arrive
  task automatic drain(int limit = DRAIN_CYCLES);
    int waited;
    while (!source_idle())
      @(posedge clk);
    waited = 0;
    while (expected.size() > 0 || summary_index != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d summaries missing %0d cycles after the last snapshot (next seq %0d)",
                       expected.size(), limit, expected[0].seq));
        expected.delete();
        return;
      end
    end
  endtask

  // Lone snapshots after reset give the idle latency and must each leave a summary
  task automatic measure_latency();
    longint best;
    int     saved_mode;
    saved_mode = ready_mode;
    ready_mode = READY_HIGH;
    best = NEVER;
    for (int i = 0; i < 2; i++) begin
      send_own(workload_cases[pick(RNG_MAIN, workload_cases.size())]);
      drain();
      if (first_beats.size() > 0 && first_beats[first_beats.size() - 1] - judged_t_last < best)
        best = first_beats[first_beats.size() - 1] - judged_t_last;
      wait_cycles(20);
    end
    if (best != NEVER) begin
      latency = best;
      latency_known = 1'b1;
      note($sformatf("idle latency from last tap beat to first summary beat %0d cycles", latency));
    end
    ready_mode = saved_mode;
  endtask

  function automatic int any_case();
    case (pick(RNG_MAIN, 3))
      0:       return random_cases[pick(RNG_MAIN, random_cases.size())];
      default: return workload_cases[pick(RNG_MAIN, workload_cases.size())];
    endcase
  endfunction

  function automatic int expected_cycles();
    return (pipes == 3) ? 96 : 256 / pipes;
  endfunction

  // At three pipelines the spacing alternates, two snapshots to 192 cycles
  function automatic int rate_pattern();
    return (pipes == 3) ? 2 : 1;
  endfunction

  // Mean spacing of summary first beats from `start` over whole patterns, and the largest span of one
  // pattern divided by its length
  function automatic void spacing(int start, output longint total, output int count, output longint largest);
    int pattern;
    int last;
    pattern = rate_pattern();
    total   = 0;
    largest = 0;
    count   = (first_beats.size() - 1 - start) / pattern * pattern;
    if (count < 0)
      count = 0;
    last = start + count;
    for (int i = start + pattern; i <= last; i++) begin
      longint per;
      per = (first_beats[i] - first_beats[i - pattern] + pattern - 1) / pattern;
      if (per > largest)
        largest = per;
    end
    if (count > 0)
      total = first_beats[last] - first_beats[start];
  endfunction

  function automatic string mean_text(longint total, int count);
    if (count == 0)
      return "0";
    if (total % count == 0)
      return $sformatf("%0d", total / count);
    return $sformatf("%0.2f", real'(total) / real'(count));
  endfunction

  // ======================================================================
  // Capture read-back
  // ======================================================================

  task automatic check_buffer(int buffer, int index, int words, string what);
    logic [31:0] got;
    logic [31:0] want;
    logic [63:0] word;
    int          position;
    int          bad;
    bad = 0;
    for (int i = 0; i < 256 && i < words; i++) begin
      position = (words >= 256) ? i : pick(RNG_MAIN, 256);
      reg_read(ADDR_WINDOW | 10'(buffer << 8) | 10'(position), got);
      word = word_mem[index * BIN_WORDS + (position >> 1)];
      want = position[0] ? word[63:32] : word[31:0];
      if (got !== want)
        bad++;
      if (got !== want && bad <= 4) begin
        int k;
        k = position >> 2;
        fail($sformatf("%s: buffer %0d bin f = %0d SRAM %0d half %0d:%s", what, buffer, (k < 32) ? k : k - 64,
                       position[1], position[0], word_diff(position[1], position[0], want, got)));
      end
    end
  endtask

  // Waits for the capture taken by a summary, then checks its status and buffer
  // Until a capture is done, CAP_STATUS keeps the buffer and sequence number of the one before
  function automatic void check_busy_status(logic [31:0] status, string what);
    if (status[2] && (status[1] !== capture_buffer[0] || status[31:16] !== done_seq))
      fail($sformatf("%s: CAP_STATUS %h while busy, buffer and sequence number of the last completed capture are %0d and %0d",
                     what, status, capture_buffer, done_seq));
  endfunction

  task automatic finish_capture(int words, string what, output int buffer);
    logic [31:0] status;
    int          polls;
    buffer = -1;
    while (!capture_pending && !finished)
      @(posedge clk);
    polls = 0;
    do begin
      reg_read(ADDR_CAP_STATUS, status);
      check_busy_status(status, what);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0]) begin
      fail($sformatf("%s: CAP_STATUS done never set (%h)", what, status));
      return;
    end
    if (status[2])
      fail($sformatf("%s: CAP_STATUS busy with done (%h)", what, status));
    if (status[31:16] !== capture_seq)
      fail($sformatf("%s: CAP_STATUS sequence %0d, captured summary seq %0d", what, status[31:16], capture_seq));
    // The capture status resets to buffer 0, so the first capture after a core reset uses buffer 1
    if (status[1] == capture_buffer[0])
      fail($sformatf("%s: capture went to buffer %0d, the buffer of the previous capture", what, status[1]));
    capture_buffer  = status[1];
    done_seq        = status[31:16];
    capture_pending = 1'b0;
    buffer = status[1];
    if (shadow[ADDR_CAP_CTRL][8]) begin
      shadow[ADDR_CAP_CTRL][8] = 1'b0;
      reg_check(ADDR_CAP_CTRL, shadow[ADDR_CAP_CTRL], {what, ": arm after capture"});
    end
    check_buffer(buffer, capture_case, words, what);
  endtask

  // ======================================================================
  // Run: sustained workload
  // ======================================================================

  task automatic run_workload();
    longint total;
    longint largest;
    int     count;
    int     start;
    int     buffer;
    reg_check(ADDR_ID, reset_value(ADDR_ID, pipes), "ID with the pipeline count");
    measure_latency();
    start = first_beats.size();
    for (int i = 0; i < 160; i++)
      send_own(workload_cases[i % workload_cases.size()]);

    // Firmware polls a counter and takes one capture while the stream runs
    fork
      begin
        logic [31:0] value;
        wait_cycles(1500);
        reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd5);
        while (!source_idle() && !finished) begin
          reg_read(ADDR_COUNT_ALL, value);
          wait_cycles(400);
        end
      end
    join
    drain();
    finish_capture(32, "workload capture", buffer);

    spacing(start + WARMUP, total, count, largest);
    $display("FIGURE snapshot_cycles %s", mean_text(total, count));
    note($sformatf("%0d summaries in steady state, largest spacing %0d cycles", count + 1, largest));
    if (count < 100)
      fail($sformatf("only %0d summary spacings measured", count));
    if (largest > expected_cycles())
      fail($sformatf("summary spacing reached %0d cycles, specified %0d at %0d pipelines", largest,
                     expected_cycles(), pipes));
  endtask

  // ======================================================================
  // Run: sustained rate with the summary FIFO under load
  // ======================================================================

  task automatic run_fifo();
    longint total;
    longint largest;
    int     count;
    int     start;
    measure_latency();

    // Full rate straight from an empty pipeline, res_ready always high, past sequence number 255
    start = first_beats.size();
    for (int i = 0; i < 260; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();
    spacing(start + WARMUP, total, count, largest);
    note($sformatf("res_ready high: mean spacing %s, largest %0d", mean_text(total, count), largest));
    if (largest > expected_cycles())
      fail($sformatf("sustained spacing reached %0d cycles with res_ready high, specified %0d", largest,
                     expected_cycles()));

    // res_ready toggling every cycle halves the drain rate of the FIFO
    ready_mode = READY_TOGGLE;
    start = first_beats.size();
    for (int i = 0; i < 60; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();
    spacing(start + WARMUP, total, count, largest);
    note($sformatf("res_ready toggling: mean spacing %s, largest %0d", mean_text(total, count), largest));
    ready_mode = READY_HIGH;
  endtask

  // ======================================================================
  // Run: random stalls on both streams, res_ready toggling
  // ======================================================================

  task automatic run_stalls();
    measure_latency();

    stall_percent = 10 + pick(RNG_MAIN, 40);
    ready_mode    = READY_RANDOM;
    ready_percent = 25 + pick(RNG_MAIN, 50);
    note($sformatf("tap stalls %0d%%, res_ready high %0d%%", stall_percent, ready_percent));
    for (int i = 0; i < 50; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)), (pick(RNG_MAIN, 4) == 0) ? pick(RNG_MAIN, 40) : 0);
    drain();

    ready_mode    = READY_TOGGLE;
    stall_percent = 15;
    for (int i = 0; i < 30; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)), (pick(RNG_MAIN, 4) == 0) ? pick(RNG_MAIN, 40) : 0);
    drain();

    stall_percent = 0;
    for (int i = 0; i < 20; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();
    ready_mode = READY_HIGH;
  endtask

  // ======================================================================
  // Run: malformed snapshots
  // ======================================================================

  task automatic run_malformed();
    measure_latency();
    stall_percent = 15;
    ready_mode    = READY_RANDOM;
    ready_percent = 75;
    for (int round = 0; round < 2; round++)
      foreach (malformed_cases[i]) begin
        send(malformed_cases[i], 4'(pick(RNG_MAIN, 16)), (pick(RNG_MAIN, 3) == 0) ? pick(RNG_MAIN, 20) : 0);
        if (pick(RNG_MAIN, 2) == 0)
          send(any_case(), 4'(pick(RNG_MAIN, 16)));
      end
    drain();

    stall_percent = 0;
    ready_mode    = READY_HIGH;
    wait_cycles(50);
    reg_check(ADDR_ALARM, 32'(sticky), "sticky alarms after malformed snapshots");
    if (sticky[6:4] != 3'b111)
      fail($sformatf("flags long, short and id not all seen (%b)", sticky[6:4]));
    reg_check(ADDR_COUNT_ALL, analyzed, "COUNT_ANALYZED");
    reg_check(ADDR_COUNT_FLAG, flagged, "COUNT_FLAGGED");
    reg_write(ADDR_ALARM, 32'h7F);
    sticky = '0;
    reg_check(ADDR_ALARM, 32'h0, "ALARM after clearing");
  endtask

  // ======================================================================
  // Run: result back-pressure
  // ======================================================================

  task automatic run_backpressure();
    longint total;
    longint largest;
    int     count;
    int     start;
    int     holds [3] = '{1500, 300, 1000};
    measure_latency();
    outstanding_limit = 10;
    for (int i = 0; i < 110; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)));

    foreach (holds[i]) begin
      wait_summaries(6);
      longest_stall = 0;
      ready_mode = READY_LOW;
      wait_cycles(holds[i]);
      note($sformatf("res_ready low %0d cycles: tap_ready held the stream for up to %0d cycles", holds[i],
                     longest_stall));
      if (holds[i] >= 1000 && longest_stall < holds[i] / 4)
        fail($sformatf("tap_ready did not hold the stream while res_ready was low for %0d cycles", holds[i]));
      ready_mode = (i == 2) ? READY_RANDOM : READY_HIGH;
      ready_percent = 50;
    end
    wait_summaries(6);
    ready_mode = READY_HIGH;
    start = first_beats.size();
    drain();
    spacing(start + WARMUP, total, count, largest);
    note($sformatf("after back-pressure: mean spacing %s over %0d, largest %0d", mean_text(total, count), count,
                   largest));
    if (count > 0 && largest > expected_cycles())
      fail($sformatf("spacing %0d after back-pressure ended, specified %0d", largest, expected_cycles()));
  endtask

  // ======================================================================
  // Run: registers, counters and capture read-back
  // ======================================================================

  task automatic run_registers();
    logic [31:0] patterns [5];
    logic [31:0] previous;
    logic [31:0] status;
    logic [9:0]  unmapped [6] = '{10'h00B, 10'h00F, 10'h010, 10'h0FF, 10'h100, 10'h1FF};
    logic [9:0]  read_only [4] = '{ADDR_ID, ADDR_CAP_STATUS, ADDR_COUNT_ALL, ADDR_COUNT_FLAG};
    int          buffer_a;
    int          buffer_b;
    int          buffer_c;
    int          case_a;
    int          case_b;
    int          first;
    bit          busy_seen;
    bit          done;
    epoch_t      set1;

    // Reset values
    for (int a = 0; a < REGISTERS; a++)
      reg_check(10'(a), reset_value(10'(a), pipes), "reset value");
    foreach (unmapped[i])
      reg_check(unmapped[i], 32'h0, "unmapped address");

    // Read-write fields
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, draw(RNG_MAIN)};
    for (int a = ADDR_THR_PDL; a <= ADDR_STEP; a++) begin
      foreach (patterns[p]) begin
        reg_write(10'(a), patterns[p]);
        reg_check(10'(a), patterns[p] & write_mask(10'(a)), "read-write field");
      end
      reg_write(10'(a), reset_value(10'(a), pipes));
    end
    reg_write(ADDR_CAP_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CAP_CTRL, 32'h0000_010F, "CAP_CTRL armed");
    reg_write(ADDR_CAP_CTRL, 32'h0000_000A);
    reg_check(ADDR_CAP_CTRL, 32'h0000_000A, "CAP_CTRL disarmed");

    // Read-only, clear-on-one and unmapped addresses ignore writes
    foreach (read_only[i]) begin
      reg_read(read_only[i], previous);
      reg_write(read_only[i], 32'hFFFF_FFFF);
      reg_check(read_only[i], previous, "read-only register after a write");
    end
    reg_write(ADDR_ALARM, 32'hFFFF_FFFF);
    reg_check(ADDR_ALARM, 32'h0, "ALARM after clearing nothing");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i], 32'h0, "unmapped address after a write");
    end

    // reg_rdata keeps the last read across writes, and a request held after its acknowledge starts nothing
    reg_check(ADDR_THR_DGD, RESET_THR_DGD, "THR_DGD");
    host_access(1'b1, ADDR_THR_PDL, 32'h0000_0777, previous, done, 1'b0, TRACK_NONE, 6);
    shadow[ADDR_THR_PDL] = 32'h0000_0777;
    if (reg_rdata !== RESET_THR_DGD)
      fail($sformatf("reg_rdata %h after a write, expected the last read data %h", reg_rdata, RESET_THR_DGD));
    host_access(1'b0, ADDR_THR_PDL, '0, previous, done, 1'b0, TRACK_NONE, 9);
    if (previous !== 32'h0000_0777)
      fail($sformatf("THR_PDL reads %h with the request held", previous));
    reg_write(ADDR_THR_PDL, RESET_THR_PDL);

    // Sticky alarms and counters
    measure_latency();
    set1 = threshold_set(1);
    reg_write(ADDR_THR_PDL, 32'(set1.pdl));
    reg_write(ADDR_THR_DGD, 32'(set1.dgd));
    reg_write(ADDR_THR_DISP, set1.disp);
    reg_write(ADDR_THR_NARROW, set1.narrow);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    stall_percent = 10;
    foreach (malformed_cases[i])
      if (i % 3 == 0)
        send(malformed_cases[i], 4'(pick(RNG_MAIN, 16)));
    for (int i = 0; i < 8; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();
    ready_mode = READY_HIGH;
    stall_percent = 0;
    wait_cycles(40);
    reg_check(ADDR_ALARM, 32'(sticky), "sticky alarms");
    reg_check(ADDR_COUNT_ALL, analyzed, "COUNT_ANALYZED");
    reg_check(ADDR_COUNT_FLAG, flagged, "COUNT_FLAGGED");
    for (int b = 0; b < 7; b++) begin
      if (!sticky[b])
        continue;
      reg_write(ADDR_ALARM, 32'h0);
      reg_check(ADDR_ALARM, 32'(sticky), "ALARM after writing zero");
      reg_write(ADDR_ALARM, 32'(1) << b);
      sticky[b] = 1'b0;
      reg_check(ADDR_ALARM, 32'(sticky), $sformatf("ALARM after clearing bit %0d", b));
    end
    reg_check(ADDR_COUNT_ALL, analyzed, "COUNT_ANALYZED after clearing alarms");
    for (int a = ADDR_THR_PDL; a <= ADDR_THR_NARROW; a++)
      reg_write(10'(a), reset_value(10'(a), pipes));

    // Capture status after reset, arm and done
    reg_check(ADDR_CAP_STATUS, 32'h0, "CAP_STATUS before any capture");
    case_a = workload_cases[3];
    case_b = random_cases[1];
    reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd7);
    reg_check(ADDR_CAP_CTRL, CAP_ARM | 32'd7, "CAP_CTRL armed for subcarrier 7");
    send(workload_cases[5], 4'd6);
    send(case_a, 4'd7);
    busy_seen = 1'b0;
    while (!capture_pending && !finished) begin
      reg_read(ADDR_CAP_STATUS, status);
      if (status[2] && !status[0])
        busy_seen = 1'b1;
      check_busy_status(status, "capture A");
    end
    if (!busy_seen)
      fail("CAP_STATUS busy never seen while a capture ran");
    finish_capture(0, "capture A", buffer_a);

    reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd12);
    reg_read(ADDR_CAP_STATUS, status);
    if (status[0])
      fail($sformatf("CAP_STATUS done still set after arming (%h)", status));
    send(case_b, 4'd12);
    drain();
    finish_capture(0, "capture B", buffer_b);
    if (buffer_a >= 0 && buffer_b == buffer_a)
      fail("captures A and B went to the same buffer");

    // Whole window, both buffers
    check_buffer(buffer_a, case_a, 256, "buffer of capture A");
    check_buffer(buffer_b, case_b, 256, "buffer of capture B");
    reg_read(ADDR_WINDOW | 10'h011, previous);
    reg_write(ADDR_WINDOW | 10'h011, ~previous);
    reg_check(ADDR_WINDOW | 10'h011, previous, "result window after a write");

    // Back-to-back snapshots of the armed subcarrier: the first to commit is the only one taken
    reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd3);
    first = workload_cases[9];
    send(first, 4'd3);
    send(workload_cases[10], 4'd3);
    send(random_cases[4], 4'd3);
    send(workload_cases[11], 4'd3);
    drain();
    if (capture_case != first)
      fail("the first snapshot of a burst on the armed subcarrier was not the one captured");
    finish_capture(256, "burst capture", buffer_c);
    if (buffer_c == buffer_b)
      fail("burst capture overwrote the buffer of the previous capture");
    check_buffer(buffer_b, case_b, 16, "buffer of capture B after the burst");

    // Writing arm 0 disarms
    reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd9);
    reg_write(ADDR_CAP_CTRL, 32'd9);
    reg_check(ADDR_CAP_CTRL, 32'd9, "CAP_CTRL after disarming");
    send(workload_cases[12], 4'd9);
    drain();
    reg_read(ADDR_CAP_STATUS, status);
    if (status[0] || status[2])
      fail($sformatf("CAP_STATUS %h after a disarmed capture", status));
    reg_check(ADDR_COUNT_ALL, analyzed, "COUNT_ANALYZED at the end");
  endtask

  // ======================================================================
  // Run: thresholds, step and selection written in the middle of passes
  // ======================================================================

  task automatic mid_pass_writes(int percent_arm, bit step_only);
    logic [31:0] value;
    int          choice;
    int          buffer;
    while (!source_idle() && !finished) begin
      wait_cycles(30 + pick(RNG_MAIN, 150));
      if (step_only) begin
        value = (current_epoch().step == 16'h8000) ? 32'h8800 : 32'h8000;
        reg_write(ADDR_STEP, value);
        continue;
      end
      if (capture_pending) begin
        finish_capture(8, "capture armed mid-pass", buffer);
        continue;
      end
      if (!arm_active && send_queue.size() > 3 && pick(RNG_MAIN, 100) < percent_arm) begin
        reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'(send_queue[2].sc));
        continue;
      end
      choice = pick(RNG_MAIN, 5);
      case (choice)
        0:       value = 32'h0;
        1:       value = 32'hFFFF_FFFF;
        2:       value = 32'(threshold_set(1 + pick(RNG_MAIN, 2)).pdl);
        3:       value = draw(RNG_MAIN) >> pick(RNG_MAIN, 24);
        default: value = reset_value(ADDR_THR_PDL, pipes);
      endcase
      case (pick(RNG_MAIN, 4))
        0: reg_write(ADDR_THR_PDL, value);
        1: reg_write(ADDR_THR_DGD, (choice == 2) ? 32'(threshold_set(1).dgd) : value);
        2: reg_write(ADDR_THR_DISP, (choice == 2) ? threshold_set(2).disp : value);
        default: reg_write(ADDR_THR_NARROW, (choice == 2) ? threshold_set(1).narrow : value);
      endcase
    end
  endtask

  localparam int SWEEP_DRAWS = 12;
  localparam int SWEEP_LIMIT = 400;

  logic [63:0] sweep_reached [8][THRESHOLD_FIELDS];

  function automatic logic [31:0] threshold_in_force(int field);
    case (field)
      0:       return 32'(current_epoch().pdl);
      1:       return 32'(current_epoch().dgd);
      2:       return current_epoch().disp;
      default: return current_epoch().narrow;
    endcase
  endfunction

  function automatic bit sweep_complete(int slot);
    for (int f = 0; f < THRESHOLD_FIELDS; f++)
      if (sweep_reached[slot][f] != reach_mask(f))
        return 1'b0;
    return 1'b1;
  endfunction

  // Total gain of the best thresholds for one snapshot in one descriptor
  function automatic int sweep_gain(int index, int slot, output logic [31:0] thresholds [THRESHOLD_FIELDS]);
    int gain;
    gain = 0;
    for (int f = 0; f < THRESHOLD_FIELDS; f++)
      gain += best_threshold(compared_value(case_summary(index), f), f, sweep_reached[slot][f], thresholds[f]);
    return gain;
  endfunction

  // Every bit of every threshold in every descriptor must change an alarm when stuck at 0 and at 1.
  // Descriptors are told apart by sequence number modulo eight, the summaries that the block holds.
  // A bit above the compared value needs a threshold of its own, so about twenty snapshots go to each.
  task automatic threshold_sweep();
    logic [31:0] chosen [THRESHOLD_FIELDS];
    logic [31:0] trial [THRESHOLD_FIELDS];
    logic [9:0]  address [THRESHOLD_FIELDS] = '{ADDR_THR_PDL, ADDR_THR_DGD, ADDR_THR_DISP, ADDR_THR_NARROW};
    int          candidates [$];
    int          slot;
    int          index;
    int          gain;
    int          best;
    int          sent;
    int          accepted;
    bit          complete;
    foreach (workload_cases[i])
      candidates.push_back(workload_cases[i]);
    foreach (random_cases[i])
      candidates.push_back(random_cases[i]);
    foreach (sweep_reached[s, f])
      sweep_reached[s][f] = '0;

    drain();
    ready_mode = READY_HIGH;
    sent = 0;
    complete = 1'b0;
    while (!complete && sent < SWEEP_LIMIT && !finished) begin
      slot = int'(seq_next[2:0]);
      for (int f = 0; f < THRESHOLD_FIELDS; f++)
        chosen[f] = threshold_in_force(f);
      index = candidates[pick(RNG_MAIN, candidates.size())];

      // A few random draws first, then every case before giving up on the descriptor
      if (!sweep_complete(slot)) begin
        best = 0;
        for (int k = 0; k < SWEEP_DRAWS + candidates.size(); k++) begin
          int draw_index;
          if (k >= SWEEP_DRAWS && best > 0)
            break;
          draw_index = (k < SWEEP_DRAWS) ? candidates[pick(RNG_MAIN, candidates.size())]
                                         : candidates[k - SWEEP_DRAWS];
          gain = sweep_gain(draw_index, slot, trial);
          if (gain > best) begin
            best   = gain;
            index  = draw_index;
            chosen = trial;
          end
        end
        if (best == 0) begin
          fail($sformatf("threshold sweep: no snapshot reaches the missing bits of descriptor %0d", slot));
          break;
        end
      end

      for (int f = 0; f < THRESHOLD_FIELDS; f++)
        if (chosen[f] != threshold_in_force(f))
          reg_write(address[f], chosen[f]);
      accepted = snapshots_sent;
      send(index, 4'(pick(RNG_MAIN, 16)));
      while (snapshots_sent == accepted && !finished)
        @(posedge clk);
      for (int f = 0; f < THRESHOLD_FIELDS; f++)
        sweep_reached[slot][f] |= threshold_reach(compared_value(case_summary(index), f), chosen[f], f);
      sent++;

      // The next writes begin after this snapshot's commit, so its summary has one register state
      wait_cycles(int'(LATENCY_MARGIN) + 8);

      complete = 1'b1;
      for (int s = 0; s < 8; s++)
        complete &= sweep_complete(s);
    end
    drain();
    if (complete)
      note($sformatf("threshold sweep: %0d snapshots reach every threshold bit of eight descriptors", sent));
    else
      fail($sformatf("threshold sweep incomplete after %0d snapshots", sent));
  endtask

  task automatic run_midpass();
    int buffer;
    int twins [$];
    measure_latency();

    // Thresholds and the capture selection
    ready_mode    = READY_RANDOM;
    ready_percent = 90;
    for (int i = 0; i < 70; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 6)));
    mid_pass_writes(25, 1'b0);
    drain();
    if (capture_pending)
      finish_capture(48, "capture armed mid-pass", buffer);
    note($sformatf("%0d register states and %0d captures in the threshold run", epochs.size(), captures));

    // The unwrap step, on snapshots that have vectors at both steps
    foreach (directed_cases[i])
      if (case_step(directed_cases[i]) == 16'h8000 && case_step(case_twin(directed_cases[i])) == 16'h8800)
        twins.push_back(directed_cases[i]);
    for (int i = 0; i < 30; i++)
      send(twins[pick(RNG_MAIN, twins.size())], 4'(pick(RNG_MAIN, 16)));
    mid_pass_writes(0, 1'b1);
    drain();
    reg_write(ADDR_STEP, RESET_STEP);

    // Thresholds at each snapshot's own values (every set bit then keeps an alarm off) or one below
    // (every clear bit then keeps it on). The choice alternates every eight snapshots, the summaries that
    // the block holds, so that each descriptor in turn sees both.
    ready_mode = READY_HIGH;
    for (int i = 0; i < 64; i++) begin
      logic [255:0]       fields;
      logic signed [32:0] c2;
      logic signed [32:0] n2;
      logic [31:0]        below;
      int                 index;
      index  = any_case();
      fields = case_summary(index);
      c2 = 33'(signed'(fields[191:160]));
      n2 = 33'(signed'(fields[223:192]));
      below = 32'((i / 8) % 2);
      reg_write(ADDR_THR_PDL, 32'(fields[47:32]) - ((fields[47:32] != 0) ? below : 32'd0));
      reg_write(ADDR_THR_DGD, 32'(fields[79:64]) - ((fields[79:64] != 0) ? below : 32'd0));
      reg_write(ADDR_THR_DISP, 32'((c2 < 0) ? -c2 : c2) - below);
      reg_write(ADDR_THR_NARROW, (n2 < 0) ? 32'(-n2) - below : draw(RNG_MAIN));
      send(index, 4'(pick(RNG_MAIN, 16)));
      drain();
    end
    threshold_sweep();
    for (int a = ADDR_THR_PDL; a <= ADDR_THR_NARROW; a++)
      reg_write(10'(a), reset_value(10'(a), pipes));
    ready_mode = READY_HIGH;
  endtask

  // ======================================================================
  // Run: directed channel snapshots for the unwrap step
  // ======================================================================

  task automatic run_directed();
    logic [15:0] step;
    measure_latency();
    step = RESET_STEP[15:0];
    foreach (directed_cases[i]) begin
      if (case_step(directed_cases[i]) != step) begin
        drain();
        step = case_step(directed_cases[i]);
        reg_write(ADDR_STEP, 32'(step));
      end
      send_own(directed_cases[i]);
    end
    drain();
    reg_write(ADDR_STEP, RESET_STEP);

    // One burst, whose last snapshot must leave its summary too
    stall_percent = 5;
    foreach (directed_cases[i])
      if (case_step(directed_cases[i]) == RESET_STEP[15:0])
        send_own(directed_cases[i]);
    drain();
    stall_percent = 0;
  endtask

  // ======================================================================
  // Run: each reset alone and both together, in traffic
  // ======================================================================

  bit host_stop  = 1'b0;
  bit host_pause = 1'b0;
  bit host_idle  = 1'b1;

  // Accesses whose outcome no reset changes
  task automatic background_host();
    logic [31:0] value;
    bit          done;
    bit          now;
    now = 1'b0;
    while (!host_stop && !finished) begin
      if (host_pause) begin
        host_idle = 1'b1;
        @(posedge reg_clk);
        continue;
      end
      host_idle = 1'b0;
      case (pick(RNG_HOST, 4))
        0: begin
          host_access(1'b0, ADDR_ID, '0, value, done, now);
          if (done && value !== reset_value(ADDR_ID, pipes))
            fail($sformatf("ID reads %h in traffic", value));
        end
        1: host_access(1'b1, ADDR_THR_PDL, RESET_THR_PDL, value, done, now);
        2: begin
          host_access(1'b0, ADDR_THR_PDL, '0, value, done, now);
          if (done && value !== RESET_THR_PDL)
            fail($sformatf("THR_PDL reads %h in traffic", value));
        end
        default: host_access(1'b1, 10'h0B0, draw(RNG_HOST), value, done, now);
      endcase

      // An access cut by a port reset is followed by one in the first cycle after it
      now = 1'b0;
      if (!done) begin
        wait (reg_rst_n === 1'b1);
        now = 1'b1;
      end
    end
    host_idle = 1'b1;
  endtask

  task automatic pause_host();
    host_pause = 1'b1;
    while (!host_idle)
      @(posedge reg_clk);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    measure_latency();
    stall_percent = 10;
    ready_mode    = READY_RANDOM;
    ready_percent = 80;
    reg_write(ADDR_THR_DGD, 32'h0000_2345);
    for (int i = 0; i < 60; i++)
      send(any_case(), 4'(pick(RNG_MAIN, 16)));

    host_stop = 1'b0;
    fork
      background_host();
      begin
        // Core reset alone, with accesses running
        wait_summaries(5);
        wait_cycles(pick(RNG_MAIN, 64));
        note("core reset in traffic");
        core_reset();
        wait_summaries(4);

        // Core reset alone, then a read in the first cycle after it
        pause_host();
        wait_cycles(pick(RNG_MAIN, 64));
        note("core reset in traffic, then an access in its first cycle");
        core_reset();
        reg_read(ADDR_THR_DGD, value, 1'b1);
        if (value !== RESET_THR_DGD)
          fail($sformatf("THR_DGD reads %h in the first access after a core reset", value));
        host_pause = 1'b0;
        wait_summaries(4);

        // Port reset alone: the stream goes on and the registers keep their values
        pause_host();
        reg_write(ADDR_THR_DGD, 32'h0000_3456);
        host_pause = 1'b0;
        wait_summaries(2);
        note("port reset in traffic");
        port_reset();
        wait_summaries(3);
        pause_host();
        reg_check(ADDR_THR_DGD, 32'h0000_3456, "THR_DGD after a port reset");
        host_pause = 1'b0;

        // Both together
        wait_summaries(2);
        note("both resets in traffic");
        both_reset();
        wait_summaries(4);
        host_stop = 1'b1;
      end
    join
    drain();
    reg_check(ADDR_THR_DGD, RESET_THR_DGD, "THR_DGD after both resets");
    reg_check(ADDR_COUNT_ALL, analyzed, "COUNT_ANALYZED after the resets");

    // Exactly one snapshot after each reset
    note("one snapshot after each reset");
    stall_percent = 0;
    ready_mode    = READY_HIGH;
    core_reset();
    send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();
    port_reset();
    send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();
    both_reset();
    send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();
    note("both resets, the core released first");
    both_reset(8.0);
    send(any_case(), 4'(pick(RNG_MAIN, 16)));
    drain();

    // A request raised inside a port reset and held is taken once when the reset ends
    fork
      port_reset();
      begin
        logic [31:0] data;
        wait (port_in_reset);
        reg_req  = 1'b1;
        reg_we   = 1'b0;
        reg_addr = ADDR_ID;
        req_rose_at = $realtime;
        while (reg_ack !== 1'b1)
          @(negedge reg_clk);
        data = reg_rdata;
        reg_req = 1'b0;
        while (reg_ack !== 1'b0)
          @(negedge reg_clk);
        if (data !== reset_value(ADDR_ID, pipes))
          fail($sformatf("ID reads %h for a request held through a port reset", data));
      end
    join

    // A request raised during a core reset waits for its end
    fork
      core_reset();
      begin
        wait_cycles(12);
        reg_check(ADDR_ID, reset_value(ADDR_ID, pipes), "ID read raised during a core reset");
      end
    join
    reg_check(ADDR_COUNT_ALL, analyzed, "COUNT_ANALYZED after one snapshot");
  endtask

  // ======================================================================
  // Run: resets at every cycle of a register access
  // ======================================================================

  task automatic run_reset_sweep();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    longint      start;
    int          core_span;
    int          port_span;
    bit          done;
    realtime     began;

    // Length of one access in each clock
    reg_write(ADDR_THR_PDL, 32'h1111);
    start = cycle;
    began = $realtime;
    reg_check(ADDR_THR_PDL, 32'h1111, "THR_PDL");
    core_span = int'(cycle - start) + 8;
    port_span = int'(($realtime - began) / 5.0) + 2;
    note($sformatf("one access takes %0d core cycles, %0d port cycles", core_span - 8, port_span - 2));

    // Core reset at every core cycle of a read and of a write
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < core_span; offset++) begin
        old_value = 32'h1000 + 32'(offset);
        new_value = 32'h2000 + 32'(offset);
        reg_write(write ? ADDR_THR_DGD : ADDR_THR_PDL, old_value);
        fork
          host_access(write[0], write ? ADDR_THR_DGD : ADDR_THR_PDL, new_value, value, done);
          begin
            wait (reg_req === 1'b1);
            wait_cycles(offset);
            #(core_fraction());
            core_reset_assert();
            core_reset_hold(32);
          end
        join
        if (!done)
          fail($sformatf("access cut by a core reset at offset %0d never completed", offset));
        else if (!write && value !== old_value && value !== RESET_THR_PDL)
          fail($sformatf("read cut by a core reset at offset %0d returned %h", offset, value));
        if (write) begin
          reg_read(ADDR_THR_DGD, value);
          if (value !== new_value && value !== RESET_THR_DGD)
            fail($sformatf("write cut by a core reset at offset %0d left %h", offset, value));
        end
        reg_check(ADDR_THR_PDL, RESET_THR_PDL, "THR_PDL after a core reset");
        reg_write(ADDR_THR_NARROW, new_value);
        reg_check(ADDR_THR_NARROW, new_value, "write and read after a cut access");
        reg_check(ADDR_ID, reset_value(ADDR_ID, pipes), "ID after a cut access");
      end

    // Port reset at every port cycle of a read and of a write
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < port_span; offset++) begin
        old_value = 32'h3000 + 32'(offset);
        new_value = 32'h4000 + 32'(offset);
        reg_write(ADDR_THR_DGD, old_value);
        fork
          host_access(write[0], ADDR_THR_DGD, new_value, value, done);
          begin
            wait (reg_req === 1'b1);
            repeat (offset) @(posedge reg_clk);
            #(port_fraction());
            port_reset_assert();
            port_reset_hold(4);
          end
        join
        reg_read(ADDR_ID, value, 1'b1);
        if (value !== reset_value(ADDR_ID, pipes))
          fail($sformatf("ID reads %h in the first cycle after a port reset at offset %0d", value, offset));
        reg_read(ADDR_THR_DGD, value);
        if (write && !done && value !== old_value && value !== new_value)
          fail($sformatf("write cut by a port reset at offset %0d left %h", offset, value));
        if ((!write || done) && value !== (write ? new_value : old_value))
          fail($sformatf("THR_DGD reads %h after a port reset at offset %0d", value, offset));
        reg_write(ADDR_THR_NARROW, new_value);
        reg_check(ADDR_THR_NARROW, new_value, "write and read after a port reset");
      end
  endtask

  // ======================================================================
  // Run: port reset while a result read waits behind a capture burst
  // ======================================================================

  task automatic run_port_reset();
    logic [31:0] value;
    logic [63:0] word;
    longint      extra [$];
    longint      delays [$];
    longint      fastest;
    longint      t_snapshot;
    longint      t0;
    int          buffer;
    int          old_buffer;
    int          old_case;
    int          trials;
    bit          done;
    measure_latency();

    // A first capture fills one buffer
    reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd2);
    send(workload_cases[1], 4'd2);
    drain();
    finish_capture(8, "first capture", old_buffer);
    old_case = capture_case;

    // One read of the other buffer per capture, raised later each time, shows when reads wait
    fastest = NEVER;
    for (int delay = 40; delay < 400; delay += 12) begin
      reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd2);
      send(workload_cases[2 + delay % 20], 4'd2);
      while (expected.size() == 0)
        @(posedge clk);
      t_snapshot = expected[0].t_last;
      while (cycle < t_snapshot + delay)
        @(posedge clk);
      t0 = cycle;
      reg_read(ADDR_WINDOW | 10'(old_buffer << 8) | 10'(delay % 256), value);
      word = word_mem[old_case * BIN_WORDS + (delay % 256) / 2];
      if (value !== (delay[0] ? word[63:32] : word[31:0]))
        fail($sformatf("read of the other buffer during a capture returned %h", value));
      delays.push_back(delay);
      extra.push_back(host_acked - t0);
      if (host_acked - t0 < fastest)
        fastest = host_acked - t0;
      drain();
      finish_capture(2, "calibration capture", buffer);
      old_buffer = buffer;
      old_case = capture_case;
    end
    foreach (extra[i])
      extra[i] = extra[i] - fastest;

    // Port reset while the read waits, then a write and a read-back
    trials = 0;
    foreach (extra[i]) begin
      if (extra[i] < 40)
        continue;
      note($sformatf("a read raised %0d cycles after the last tap beat waits %0d cycles", delays[i], extra[i]));
      for (int edges = 1; edges <= 3; edges++) begin
        logic [31:0] threshold;
        reg_write(ADDR_CAP_CTRL, CAP_ARM | 32'd2);
        send(workload_cases[3 + trials], 4'd2);
        while (expected.size() == 0)
          @(posedge clk);
        t_snapshot = expected[0].t_last;
        while (cycle < t_snapshot + delays[i])
          @(posedge clk);
        fork
          host_access(1'b0, ADDR_WINDOW | 10'(old_buffer << 8), '0, value, done);
          begin
            wait (reg_req === 1'b1);
            repeat (edges) @(posedge reg_clk);
            #(port_fraction());
            port_reset_assert();
            port_reset_hold(4);
          end
        join
        threshold = 32'h0100 + 32'(trials);
        reg_write(ADDR_THR_PDL, threshold, 1'b1);
        reg_check(ADDR_THR_PDL, threshold, "threshold written after a port reset cut a waiting read");
        drain();
        finish_capture(4, "capture behind the cut read", buffer);
        old_buffer = buffer;
        old_case = capture_case;
        check_buffer(old_buffer, old_case, 4, "result read after the cut read");
        trials++;
      end
    end
    if (trials == 0)
      fail("no result read waited behind a capture burst");
    reg_write(ADDR_THR_PDL, RESET_THR_PDL);
  endtask

  // ======================================================================
  // Sequence
  // ======================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pipes=%d", pipes));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("stop_after=%d", stop_after));
    for (int s = 0; s < 4; s++)
      rng[s] = seed_state(seed, s);
    clk_high  = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    clk_low   = period_ns - clk_high;
    reg_phase = real'(pick(RNG_MAIN, 5000)) / 1000.0;
    case (test)
      "reset_sweep", "registers": watchdog_us = 1500;
      default:                    watchdog_us = 400;
    endcase
    if (pipes < 4)
      watchdog_us = watchdog_us * 4;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    $display("NOTE test %s seed %0d clk %0.3f ns reg_clk phase %0.3f ns", test, seed, period_ns, reg_phase);
    load_vectors();
    reset_shadows();

    // From a random start the reset synchronizer can hold rst low for its first two edges, and
    // the design's assertions would judge that state. They are switched on once rst is high.
    $assertoff;
    setup_done = 1'b1;

    initial_reset();
    case (test)
      "workload":     run_workload();
      "fifo":         run_fifo();
      "stalls":       run_stalls();
      "malformed":    run_malformed();
      "backpressure": run_backpressure();
      "registers":    run_registers();
      "midpass":      run_midpass();
      "directed":     run_directed();
      "resets":       run_resets();
      "reset_sweep":  run_reset_sweep();
      "port_reset":   run_port_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    drain();
    note($sformatf("%0d snapshots sent, %0d summaries checked, %0d core resets", snapshots_sent, summaries_seen,
                   core_resets));
    if (summaries_seen == 0 && test != "reset_sweep")
      fail("no summary was checked");
    finish_bench();
  end

endmodule
