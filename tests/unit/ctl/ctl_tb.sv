// ----------------------------------------------------------------------
// ctl_tb.sv   Unit test of tap capture, scheduler and summary
// ----------------------------------------------------------------------

module ctl_tb;
  import jma_pkg::*;

  parameter int FFT_PIPES = 4;
  parameter int SOLVE     = 64;
  parameter int BIN_DELAY = 0;

  localparam int JONES_DELAY = 40;
  localparam int FIT_DELAY   = 24;
  localparam int MAX_SNAP    = 400;
  localparam int PERIOD      = (FFT_PIPES == 3) ? 96 : 256 / FFT_PIPES;

  // ----------------------------------------------------------------------
  // Clock, reset and test selection
  // ----------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   seed = 1;
  string test = "throughput";

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic                               tap_valid = 1'b0;
  logic                               tap_last = 1'b0;
  logic [3:0]                         tap_sc = 4'd0;
  logic [79:0]                        tap_data = '0;
  logic                               tap_ready;

  logic                               write_open;
  logic [1:0]                         slot_release;
  logic [1:0]                         slot_ready;
  logic [1:0][SC_BITS-1:0]            slot_sc;
  logic [1:0][SEQ_BITS-1:0]           slot_seq;
  logic [1:0][2:0]                    slot_flags;
  logic                               tap_write_enable;
  logic [5:0]                         tap_write_addr;
  logic [83:0]                        tap_write_data;

  logic [FFT_PIPES-1:0]               fft_in_valid;
  logic [FFT_PIPES-1:0]               fft_in_first;
  logic [FFT_PIPES-1:0][TAP_BITS-1:0] fft_in_re;
  logic [FFT_PIPES-1:0][TAP_BITS-1:0] fft_in_im;
  logic [FFT_PIPES-1:0]               fft_out_valid;
  logic [FFT_PIPES-1:0]               fft_out_last;
  logic [FFT_PIPES-1:0][5:0]          fft_out_bin;
  logic [FFT_PIPES-1:0][BIN_BITS-1:0] fft_out_re;
  logic [FFT_PIPES-1:0][BIN_BITS-1:0] fft_out_im;
  logic [FFT_PIPES-1:0]               fft_busy;

  logic                               jones_in_valid;
  logic                               jones_in_first;
  logic [5:0]                         jones_in_bin;
  logic [3:0][BIN_BITS-1:0]           jones_in_re;
  logic [3:0][BIN_BITS-1:0]           jones_in_im;
  logic                               jones_valid;
  logic [5:0]                         jones_bin;
  logic                               jones_first;
  logic                               jones_last;
  logic [15:0]                        jones_pdl;
  logic [15:0]                        jones_dgd;
  logic signed [DET_BITS-1:0]         jones_det_re;
  logic signed [DET_BITS-1:0]         jones_det_im;
  logic [LOG_BITS-1:0]                jones_ld;
  logic [FROB_BITS-1:0]               jones_frob;
  logic                               jones_busy;

  logic                               fit_out_valid;
  logic                               fit_out_first;
  logic                               fit_out_last;
  logic [5:0]                         fit_out_bin;
  logic [15:0]                        fit_out_pdl;
  logic [15:0]                        fit_out_dgd;
  logic [PHASE_BITS-1:0]              fit_out_phase;
  logic [LOG_BITS-1:0]                fit_out_ld;
  logic signed [UNWRAP_BITS-1:0]      fit_out_unwrap;
  logic [FROB_BITS-1:0]               fit_out_frob;
  logic                               fit_valid;
  logic signed [31:0]                 fit_c1;
  logic signed [31:0]                 fit_c2;
  logic signed [31:0]                 fit_n2;
  logic [15:0]                        fit_ld_mean;
  logic                               fit_busy;

  logic [15:0]                        fit_step;
  logic                               stream_capture;
  logic                               stream_buffer;
  logic [SEQ_BITS-1:0]                cap_done_seq;
  logic [SC_BITS-1:0]                 summary_sc;
  logic [SEQ_BITS-1:0]                summary_seq;
  logic [2:0]                         summary_flags;
  logic                               summary_captured;
  logic [15:0]                        summary_thr_pdl;
  logic [15:0]                        summary_thr_dgd;
  logic [31:0]                        summary_thr_disp;
  logic [31:0]                        summary_thr_narrow;
  logic                               summary_release;
  logic                               credit_return;

  logic [15:0]                        thr_pdl = 16'h0600;
  logic [15:0]                        thr_dgd = 16'h0400;
  logic [31:0]                        thr_disp = 32'h0010_0000;
  logic [31:0]                        thr_narrow = 32'h0010_0000;
  logic [15:0]                        step = 16'h8000;
  logic [3:0]                         cap_select = 4'd0;
  logic                               cap_armed = 1'b0;
  logic                               cap_take;
  logic                               cap_commit;

  logic                               res_valid;
  logic                               res_last;
  logic [63:0]                        res_data;
  logic                               res_ready = 1'b1;
  logic                               sum_written;
  logic [3:0]                         sum_alarms;
  logic [2:0]                         sum_flags;

  jma_tap_capture u_capture (
    .clk          (clk),
    .rst          (rst),
    .tap_valid    (tap_valid),
    .tap_last     (tap_last),
    .tap_sc       (tap_sc),
    .tap_data     (tap_data),
    .tap_ready    (tap_ready),
    .write_open   (write_open),
    .slot_release (slot_release),
    .slot_ready   (slot_ready),
    .slot_sc      (slot_sc),
    .slot_seq     (slot_seq),
    .slot_flags   (slot_flags),
    .write_enable (tap_write_enable),
    .write_addr   (tap_write_addr),
    .write_data   (tap_write_data)
  );

  jma_fft_sched #(
    .FFT_PIPES (FFT_PIPES)
  ) u_sched (
    .clk                (clk),
    .rst                (rst),
    .write_open         (write_open),
    .slot_release       (slot_release),
    .slot_ready         (slot_ready),
    .slot_sc            (slot_sc),
    .slot_seq           (slot_seq),
    .slot_flags         (slot_flags),
    .tap_write_enable   (tap_write_enable),
    .tap_write_addr     (tap_write_addr),
    .tap_write_data     (tap_write_data),
    .fft_in_valid       (fft_in_valid),
    .fft_in_first       (fft_in_first),
    .fft_in_re          (fft_in_re),
    .fft_in_im          (fft_in_im),
    .fft_out_valid      (fft_out_valid),
    .fft_out_last       (fft_out_last),
    .fft_out_bin        (fft_out_bin),
    .fft_out_re         (fft_out_re),
    .fft_out_im         (fft_out_im),
    .jones_valid        (jones_in_valid),
    .jones_first        (jones_in_first),
    .jones_bin          (jones_in_bin),
    .jones_re           (jones_in_re),
    .jones_im           (jones_in_im),
    .fit_in_valid       (jones_valid),
    .fit_in_last        (jones_last),
    .stream_valid       (fit_out_valid),
    .stream_last        (fit_out_last),
    .fit_step           (fit_step),
    .stream_capture     (stream_capture),
    .stream_buffer      (stream_buffer),
    .cap_done_seq       (cap_done_seq),
    .summary_sc         (summary_sc),
    .summary_seq        (summary_seq),
    .summary_flags      (summary_flags),
    .summary_captured   (summary_captured),
    .summary_thr_pdl    (summary_thr_pdl),
    .summary_thr_dgd    (summary_thr_dgd),
    .summary_thr_disp   (summary_thr_disp),
    .summary_thr_narrow (summary_thr_narrow),
    .summary_release    (summary_release),
    .credit_return      (credit_return),
    .thr_pdl            (thr_pdl),
    .thr_dgd            (thr_dgd),
    .thr_disp           (thr_disp),
    .thr_narrow         (thr_narrow),
    .step               (step),
    .cap_select         (cap_select),
    .cap_armed          (cap_armed),
    .cap_take           (cap_take),
    .cap_commit         (cap_commit)
  );

  for (genvar p = 0; p < FFT_PIPES; p++) begin : g_fft
    ctl_fft_model u_fft (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (fft_in_valid[p]),
      .in_first  (fft_in_first[p]),
      .in_re     (fft_in_re[p]),
      .in_im     (fft_in_im[p]),
      .out_valid (fft_out_valid[p]),
      .out_bin   (fft_out_bin[p]),
      .out_last  (fft_out_last[p]),
      .out_re    (fft_out_re[p]),
      .out_im    (fft_out_im[p]),
      .busy      (fft_busy[p])
    );
  end

  ctl_jones_model #(
    .LATENCY (JONES_DELAY)
  ) u_jones (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (jones_in_valid),
    .in_bin     (jones_in_bin),
    .in_first   (jones_in_first),
    .a_re       (jones_in_re[0]),
    .a_im       (jones_in_im[0]),
    .b_re       (jones_in_re[1]),
    .b_im       (jones_in_im[1]),
    .c_re       (jones_in_re[2]),
    .c_im       (jones_in_im[2]),
    .d_re       (jones_in_re[3]),
    .d_im       (jones_in_im[3]),
    .out_valid  (jones_valid),
    .out_bin    (jones_bin),
    .out_first  (jones_first),
    .out_last   (jones_last),
    .out_pdl    (jones_pdl),
    .out_dgd    (jones_dgd),
    .out_det_re (jones_det_re),
    .out_det_im (jones_det_im),
    .out_ld     (jones_ld),
    .out_frob   (jones_frob),
    .busy       (jones_busy)
  );

  ctl_fit_model #(
    .LATENCY (FIT_DELAY),
    .SOLVE   (SOLVE)
  ) u_fit (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (jones_valid),
    .in_first    (jones_first),
    .in_last     (jones_last),
    .in_bin      (jones_bin),
    .in_pdl      (jones_pdl),
    .in_dgd      (jones_dgd),
    .in_ld       (jones_ld),
    .in_det_re   (jones_det_re),
    .in_det_im   (jones_det_im),
    .in_frob     (jones_frob),
    .in_step     (fit_step),
    .out_valid   (fit_out_valid),
    .out_first   (fit_out_first),
    .out_last    (fit_out_last),
    .out_bin     (fit_out_bin),
    .out_pdl     (fit_out_pdl),
    .out_dgd     (fit_out_dgd),
    .out_phase   (fit_out_phase),
    .out_ld      (fit_out_ld),
    .out_unwrap  (fit_out_unwrap),
    .out_frob    (fit_out_frob),
    .fit_valid   (fit_valid),
    .fit_c1      (fit_c1),
    .fit_c2      (fit_c2),
    .fit_n2      (fit_n2),
    .fit_ld_mean (fit_ld_mean),
    .busy        (fit_busy)
  );

  // The summary's bins may come later than the fit result
  logic [40:0] bin_word;
  logic        summary_bin_valid;
  logic        summary_bin_first;
  logic        summary_bin_last;
  logic [5:0]  summary_bin_f;
  logic [15:0] summary_bin_pdl;
  logic [15:0] summary_bin_dgd;

  if (BIN_DELAY == 0) begin : g_bins_direct
    assign bin_word = {fit_out_valid, fit_out_first, fit_out_last, fit_out_bin, fit_out_pdl, fit_out_dgd};
  end else begin : g_bins_delayed
    logic [BIN_DELAY-1:0][40:0] bin_line;

    always_ff @(posedge clk) begin
      if (rst)
        bin_line <= '0;
      else
        bin_line <= {bin_line[BIN_DELAY-2:0],
                     {fit_out_valid, fit_out_first, fit_out_last, fit_out_bin, fit_out_pdl, fit_out_dgd}};
    end

    assign bin_word = bin_line[BIN_DELAY-1];
  end

  assign {summary_bin_valid, summary_bin_first, summary_bin_last, summary_bin_f, summary_bin_pdl,
          summary_bin_dgd} = bin_word;

  jma_summary u_summary (
    .clk             (clk),
    .rst             (rst),
    .bin_valid       (summary_bin_valid),
    .bin_first       (summary_bin_first),
    .bin_last        (summary_bin_last),
    .bin_f           (summary_bin_f),
    .bin_pdl         (summary_bin_pdl),
    .bin_dgd         (summary_bin_dgd),
    .fit_valid       (fit_valid),
    .fit_c1          (fit_c1),
    .fit_c2          (fit_c2),
    .fit_n2          (fit_n2),
    .fit_ld_mean     (fit_ld_mean),
    .desc_sc         (summary_sc),
    .desc_seq        (summary_seq),
    .desc_flags      (summary_flags),
    .desc_captured   (summary_captured),
    .desc_thr_pdl    (summary_thr_pdl),
    .desc_thr_dgd    (summary_thr_dgd),
    .desc_thr_disp   (summary_thr_disp),
    .desc_thr_narrow (summary_thr_narrow),
    .desc_release    (summary_release),
    .credit_return   (credit_return),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_ready       (res_ready),
    .sum_written     (sum_written),
    .sum_alarms      (sum_alarms),
    .sum_flags       (sum_flags)
  );

  // ----------------------------------------------------------------------
  // Stimulus store
  // ----------------------------------------------------------------------

  // Beats as sent, with the idle cycles before each
  logic [84:0] beat_queue [$];
  int          gap_queue [$];

  // Expected snapshots: effective taps and descriptor
  int snap_count = 0;
  int snap_re [MAX_SNAP][4][32];
  int snap_im [MAX_SNAP][4][32];
  int snap_sc [MAX_SNAP];
  int snap_flags [MAX_SNAP];

  // Sampled at each commit
  int commit_count = 0;
  int commit_thr_pdl [MAX_SNAP];
  int commit_thr_dgd [MAX_SNAP];
  logic [31:0] commit_thr_disp [MAX_SNAP];
  logic [31:0] commit_thr_narrow [MAX_SNAP];
  int commit_step [MAX_SNAP];
  int commit_capture [MAX_SNAP];
  int commit_buffer [MAX_SNAP];
  int expect_buffer = 1;

  int gap_limit = 0;

  function automatic int rand_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int tap_value();
    return rand_range(-512, 511);
  endfunction

  // kind 0: normal, 1: short of length, 2: long with tail of length
  int spec_kind [$];
  int spec_length [$];
  int spec_sc [$];
  int spec_id [$];

  function automatic void add_snapshot(int kind, int length, int sc, int id_beat);
    spec_kind.push_back(kind);
    spec_length.push_back(length);
    spec_sc.push_back(sc);
    spec_id.push_back(id_beat);
  endfunction

  task automatic expand_snapshot(int kind, int length, int sc, int id_beat);
    int beats;
    int re [4];
    int im [4];
    logic [79:0] data;
    logic last;
    int beat_sc;
    int k;
    k = snap_count;
    beats = (kind == 1) ? length : 32;
    for (int e = 0; e < 4; e++)
      for (int n = 0; n < 32; n++) begin
        snap_re[k][e][n] = 0;
        snap_im[k][e][n] = 0;
      end
    for (int n = 0; n < beats; n++) begin
      for (int e = 0; e < 4; e++) begin
        re[e] = tap_value();
        im[e] = tap_value();
        snap_re[k][e][n] = re[e];
        snap_im[k][e][n] = im[e];
        data[20*e +: 20] = {10'(im[e]), 10'(re[e])};
      end
      last = (kind != 2) && (n == beats - 1);
      beat_sc = (n == id_beat && n != 0) ? ((sc + 5) % 16) : sc;
      beat_queue.push_back({last, 4'(beat_sc), data});
      gap_queue.push_back((gap_limit > 0) ? rand_range(0, gap_limit) : 0);
    end
    if (kind == 2) begin
      for (int n = 0; n < length; n++) begin
        for (int e = 0; e < 4; e++)
          data[20*e +: 20] = 20'($urandom);
        beat_queue.push_back({n == length - 1, 4'(sc), data});
        gap_queue.push_back((gap_limit > 0) ? rand_range(0, gap_limit) : 0);
      end
    end
    snap_sc[k] = sc;
    snap_flags[k] = ((id_beat > 0 && id_beat < beats) ? 4 : 0) | ((kind == 1 && length < 32) ? 2 : 0)
                    | ((kind == 2) ? 1 : 0);
    snap_count = snap_count + 1;
  endtask

  task automatic send_snapshots();
    while (spec_kind.size() > 0) begin
      expand_snapshot(spec_kind.pop_front(), spec_length.pop_front(), spec_sc.pop_front(),
                      spec_id.pop_front());
    end
  endtask

  // ----------------------------------------------------------------------
  // Tap driver
  // ----------------------------------------------------------------------

  int beats_sent = 0;
  int idle_left = 0;
  int ready_low_run = 0;

  always @(posedge clk) begin
    if (rst) begin
      tap_valid <= 1'b0;
    end else begin
      if (!tap_valid || tap_ready) begin
        if (tap_valid)
          beats_sent <= beats_sent + 1;
        if (idle_left > 0) begin
          tap_valid <= 1'b0;
          idle_left <= idle_left - 1;
        end else if (beat_queue.size() > 0 && gap_queue[0] > 0) begin
          tap_valid <= 1'b0;
          idle_left <= gap_queue[0] - 1;
          gap_queue[0] = 0;
        end else if (beat_queue.size() > 0) begin
          tap_valid <= 1'b1;
          {tap_last, tap_sc, tap_data} <= beat_queue.pop_front();
          void'(gap_queue.pop_front());
        end else begin
          tap_valid <= 1'b0;
        end
      end
    end
  end

  // tap_ready is a register output, so it never moves between edges
  logic ready_at_negedge;

  always @(negedge clk)
    ready_at_negedge = tap_ready;

  always @(posedge clk) begin
    if (!rst && tap_ready !== ready_at_negedge) begin
      $error("tap_ready changed between clock edges");
      errors++;
    end
    // The reset is synchronous, so judge from the second edge in reset on
    if (rst && cycle > 1 && tap_ready !== 1'b0) begin
      $error("tap_ready high during reset");
      errors++;
    end
    if (!rst && tap_valid && !tap_ready)
      ready_low_run <= ready_low_run + 1;
    else
      ready_low_run <= 0;
  end

  // ----------------------------------------------------------------------
  // Register side stand-in
  // ----------------------------------------------------------------------

  int arm_count = 0;
  int take_count = 0;

  always @(posedge clk) begin
    if (cap_take) begin
      cap_armed <= 1'b0;
      take_count <= take_count + 1;
    end
    if (u_sched.commit) begin
      commit_thr_pdl[commit_count]    = int'(thr_pdl);
      commit_thr_dgd[commit_count]    = int'(thr_dgd);
      commit_thr_disp[commit_count]   = thr_disp;
      commit_thr_narrow[commit_count] = thr_narrow;
      commit_step[commit_count]       = int'(step);
      commit_capture[commit_count]    = (cap_armed && cap_select == 4'(snap_sc[commit_count])) ? 1 : 0;
      commit_buffer[commit_count]     = expect_buffer;
      if (commit_capture[commit_count] != 0)
        expect_buffer = 1 - expect_buffer;
      if (cap_take !== (commit_capture[commit_count] != 0)) begin
        $error("commit %0d: cap_take %b, expected %0d", commit_count, cap_take, commit_capture[commit_count]);
        errors++;
      end
      commit_count = commit_count + 1;
    end else if (cap_take) begin
      $error("cap_take outside a commit");
      errors++;
    end
  end

  int threshold_mode = 0;

  always @(posedge clk) begin
    if (threshold_mode != 0 && ($urandom % 23) == 0) begin
      thr_pdl    <= 16'($urandom);
      thr_dgd    <= 16'($urandom);
      thr_disp   <= $urandom % 32'h2000_0000;
      thr_narrow <= $urandom % 32'h2000_0000;
      step       <= 16'($urandom);
    end
  end

  // ----------------------------------------------------------------------
  // Stream stage checks
  // ----------------------------------------------------------------------

  int pass_out = 0;

  always @(posedge clk) begin
    if (!rst && fit_out_valid && fit_out_first) begin
      if (stream_capture !== (commit_capture[pass_out] != 0)
          || (stream_capture && stream_buffer !== 1'(commit_buffer[pass_out]))) begin
        $error("pass %0d: capture %b buffer %b", pass_out, stream_capture, stream_buffer);
        errors++;
      end
    end
    if (!rst && fit_out_valid && fit_out_last)
      pass_out <= pass_out + 1;
  end

  logic pass_ended = 1'b0;

  always @(posedge clk) begin
    pass_ended <= !rst && fit_out_valid && fit_out_last;
    if (pass_ended && cap_done_seq !== 16'(pass_out - 1)) begin
      $error("cap_done_seq %0d after pass %0d", cap_done_seq, pass_out - 1);
      errors++;
    end
  end

  // ----------------------------------------------------------------------
  // Expected summary
  // ----------------------------------------------------------------------

  function automatic void expected_summary(int k, output logic [63:0] beats [4]);
    int pdl_max, pdl_sum, dgd_max, dgd_sum;
    int sum_ld, sum_re, sum_im, sum_frob;
    int pdl, dgd, index, pdl_mean, dgd_mean;
    logic [31:0] c1, c2, n2, c2_abs, n2_neg;
    logic [15:0] ld_mean;
    logic [3:0] alarms;
    longint scaled;
    pdl_max = 0; pdl_sum = 0; dgd_max = 0; dgd_sum = 0;
    sum_ld = 0; sum_re = 0; sum_im = 0; sum_frob = 0;
    for (int f = -32; f < 32; f++) begin
      index = f & 63;
      pdl = ((index < 32 ? snap_re[k][0][index] : 0) + 512) * 64;
      dgd = ((index < 32 ? snap_re[k][1][index] : 0) + 512) * 64;
      if (f >= -31) begin
        pdl_sum += pdl;
        if (pdl > pdl_max) pdl_max = pdl;
      end
      if (f >= -30) begin
        dgd_sum += dgd;
        if (dgd > dgd_max) dgd_max = dgd;
      end
      sum_re   += (index < 32) ? snap_re[k][2][index] : 0;
      sum_im   += (index < 32) ? snap_re[k][3][index] : 0;
      sum_ld   += ((index < 32) ? snap_im[k][2][index] : 0) + 512;
      sum_frob += ((index < 32) ? snap_im[k][3][index] : 0) + 512;
    end
    scaled   = longint'(pdl_sum) * 1040 + 32768;
    pdl_mean = int'(scaled >> 16);
    scaled   = longint'(dgd_sum) * 1057 + 32768;
    dgd_mean = int'(scaled >> 16);
    c1 = 32'(sum_ld) + (32'(commit_step[k]) << 16);
    c2 = 32'(sum_im) << 14;
    n2 = 32'(sum_re) << 14;
    ld_mean = 16'(sum_frob >>> 6);
    c2_abs = c2[31] ? -c2 : c2;
    n2_neg = -n2;
    alarms[0] = pdl_max > commit_thr_pdl[k];
    alarms[1] = dgd_max > commit_thr_dgd[k];
    alarms[2] = c2_abs > commit_thr_disp[k];
    alarms[3] = n2[31] && (n2_neg > commit_thr_narrow[k]);
    beats[0] = {16'(pdl_mean), 16'(pdl_max), 4'd0, alarms, 1'(commit_capture[k]), 3'(snap_flags[k]),
                16'(k), 4'(snap_sc[k])};
    beats[1] = {32'd0, 16'(dgd_mean), 16'(dgd_max)};
    beats[2] = {c2, c1};
    beats[3] = {16'd0, ld_mean, n2};
  endfunction

  // ----------------------------------------------------------------------
  // Result stream
  // ----------------------------------------------------------------------

  int ready_mode = 0;
  int ready_hold_until = 0;
  int summary_count = 0;
  int beat_index = 0;
  int summary_cycle [MAX_SNAP];
  logic [63:0] got [4];
  int written_count = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= (cycle >= ready_hold_until) ? ~res_ready : 1'b0;
      2: res_ready <= (cycle >= ready_hold_until) ? 1'($urandom % 3 != 0) : 1'b0;
      default: res_ready <= 1'b1;
    endcase
  end

  always @(posedge clk) begin
    logic [63:0] want [4];
    if (!rst && sum_written)
      written_count <= written_count + 1;
    if (!rst && res_valid && res_ready) begin
      got[beat_index] = res_data;
      if (beat_index == 0)
        summary_cycle[summary_count] = cycle;
      if (res_last !== (beat_index == 3)) begin
        $error("summary %0d beat %0d: res_last %b", summary_count, beat_index, res_last);
        errors++;
      end
      if (beat_index == 3) begin
        expected_summary(summary_count, want);
        for (int b = 0; b < 4; b++) begin
          if (got[b] !== want[b]) begin
            $error("summary %0d beat %0d: got %h, expected %h", summary_count, b, got[b], want[b]);
            errors++;
          end
        end
        summary_count = summary_count + 1;
        beat_index = 0;
      end else begin
        beat_index = beat_index + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------------

  task automatic wait_summaries(int count, int limit);
    int start;
    start = cycle;
    while (summary_count < count && cycle - start < limit)
      @(posedge clk);
    if (summary_count < count) begin
      $error("%0d of %0d summaries after %0d cycles", summary_count, count, limit);
      errors++;
    end
    repeat (200) @(posedge clk);
    if (summary_count != count) begin
      $error("%0d summaries, expected %0d", summary_count, count);
      errors++;
    end
  endtask

  task automatic run_throughput();
    int first, last, count;
    for (int k = 0; k < 48; k++)
      add_snapshot(0, 32, k % 16, 0);
    send_snapshots();
    wait_summaries(48, 48 * 300 + 2000);
    // An even count of intervals, because three pipes alternate 64 and 128
    first = 16;
    last = 46;
    count = last - first;
    for (int k = first + 1; k <= last && FFT_PIPES != 3; k++) begin
      if (summary_cycle[k] - summary_cycle[k - 1] != PERIOD) begin
        $error("interval %0d to %0d: %0d cycles", k - 1, k, summary_cycle[k] - summary_cycle[k - 1]);
        errors++;
      end
    end
    $display("FIGURE ctl_snapshot_cycles %0d.%02d", (summary_cycle[last] - summary_cycle[first]) / count,
             ((summary_cycle[last] - summary_cycle[first]) % count) * 100 / count);
    if (summary_cycle[last] - summary_cycle[first] != count * PERIOD) begin
      $error("%0d cycles for %0d snapshots, expected %0d each", summary_cycle[last] - summary_cycle[first],
             count, PERIOD);
      errors++;
    end
  endtask

  task automatic run_framing();
    gap_limit = 2;
    threshold_mode = 1;
    add_snapshot(0, 32, 3, 0);
    add_snapshot(1, 1, 4, 0);
    add_snapshot(1, 5, 5, 0);
    add_snapshot(1, 31, 6, 0);
    add_snapshot(2, 1, 7, 0);
    add_snapshot(2, 3, 8, 0);
    add_snapshot(0, 32, 9, 5);
    add_snapshot(0, 32, 10, 31);
    add_snapshot(1, 7, 11, 6);
    add_snapshot(2, 20, 12, 17);
    add_snapshot(1, 2, 13, 1);
    add_snapshot(0, 32, 14, 0);
    for (int k = 0; k < 24; k++)
      add_snapshot(rand_range(0, 2), rand_range(1, 31), rand_range(0, 15),
                   (rand_range(0, 3) == 0) ? rand_range(1, 31) : 0);
    send_snapshots();
    wait_summaries(snap_count, 60000);
  endtask

  task automatic run_skid();
    gap_limit = 1;
    ready_mode = 2;
    for (int k = 0; k < 40; k++)
      add_snapshot(0, 32, k % 16, 0);
    send_snapshots();
    wait_summaries(snap_count, 80000);
  endtask

  task automatic run_credits();
    threshold_mode = 1;
    ready_mode = 1;
    ready_hold_until = 1500 + 16 * PERIOD;
    for (int k = 0; k < 60; k++)
      add_snapshot(0, 32, k % 16, 0);
    send_snapshots();
    while (cycle < ready_hold_until - 10)
      @(posedge clk);
    if (written_count != FIFO_BEATS / 4) begin
      $error("%0d summaries written while the stream was held", written_count);
      errors++;
    end
    if (ready_low_run < 4 * PERIOD) begin
      $error("tap_ready low for only %0d cycles while the stream was held", ready_low_run);
      errors++;
    end
    wait_summaries(snap_count, 80000);
  endtask

  task automatic run_capture();
    gap_limit = 3;
    threshold_mode = 1;
    for (int k = 0; k < 30; k++)
      add_snapshot(0, 32, k % 6, 0);
    send_snapshots();
    fork
      begin
        repeat (300) @(posedge clk);
        cap_select <= 4'd2;
        cap_armed <= 1'b1;
        arm_count++;
        wait (take_count == 1);
        repeat (700) @(posedge clk);
        cap_select <= 4'd5;
        cap_armed <= 1'b1;
        arm_count++;
        wait (take_count == 2);
        cap_select <= 4'd1;
        cap_armed <= 1'b1;
        arm_count++;
      end
    join_none
    wait_summaries(snap_count, 80000);
    if (take_count != arm_count) begin
      $error("%0d captures taken for %0d arms", take_count, arm_count);
      errors++;
    end
  endtask

  // One-beat snapshots pass the sequence number through 255 with first
  // beats in consecutive cycles
  task automatic run_sequence();
    for (int k = 0; k < 270; k++)
      add_snapshot(1, 1, k % 16, 0);
    send_snapshots();
    wait_summaries(snap_count, 270 * PERIOD + 4000);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (40) @(posedge clk);
    rst <= 1'b0;
    case (test)
      "throughput": run_throughput();
      "framing":    run_framing();
      "skid":       run_skid();
      "credits":    run_credits();
      "capture":    run_capture();
      "sequence":   run_sequence();
      default: begin
        $error("unknown test %s", test);
        errors++;
      end
    endcase
    if (errors == 0)
      $display("CTL PASS %s FFT_PIPES=%0d summaries=%0d", test, FFT_PIPES, summary_count);
    else
      $fatal(1, "CTL FAIL %s FFT_PIPES=%0d errors=%0d", test, FFT_PIPES, errors);
    $finish;
  end

  initial begin
    #4000000;
    $fatal(1, "CTL FAIL watchdog");
  end

endmodule
