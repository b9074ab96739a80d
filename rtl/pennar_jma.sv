// ----------------------------------------------------------------------
// pennar_jma.sv   Jones matrix analyzer of the equalizer taps
// ----------------------------------------------------------------------

module pennar_jma
  import jma_pkg::*;
#(
  parameter int FFT_PIPES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Tap stream
  input  logic        tap_valid,
  input  logic        tap_last,
  input  logic [3:0]  tap_sc,
  input  logic [79:0] tap_data,
  output logic        tap_ready,

  // Result stream
  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        res_ready,

  // Register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic rst;
  logic reg_rst;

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

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ----------------------------------------------------------------------
  // Tap capture
  // ----------------------------------------------------------------------

  logic                     write_open;
  logic [1:0]               slot_release;
  logic [1:0]               slot_ready;
  logic [1:0][SC_BITS-1:0]  slot_sc;
  logic [1:0][SEQ_BITS-1:0] slot_seq;
  logic [1:0][2:0]          slot_flags;
  logic                     tap_write_enable;
  logic [5:0]               tap_write_addr;
  logic [83:0]              tap_write_data;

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

  // ----------------------------------------------------------------------
  // FFT scheduler
  // ----------------------------------------------------------------------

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

  logic                               det_valid;
  logic [5:0]                         det_bin;
  logic                               det_first;
  logic                               det_last;
  logic signed [21:0]                 det_re;
  logic signed [21:0]                 det_im;
  logic [LOG_BITS-1:0]                det_ld;
  logic                               jones_valid;
  logic [5:0]                         jones_bin;
  logic                               jones_first;
  logic                               jones_last;
  logic [15:0]                        jones_pdl;
  logic [15:0]                        jones_dgd;
  logic                               jones_busy;

  logic                               fit_out_valid;
  logic                               fit_out_first;
  logic                               fit_out_last;
  logic [5:0]                         fit_out_bin;
  logic [PHASE_BITS-1:0]              fit_out_phase;
  logic [LOG_BITS-1:0]                fit_out_ld;
  logic signed [UNWRAP_BITS-1:0]      fit_out_unwrap;
  logic                               fit_valid;
  logic signed [31:0]                 fit_c1;
  logic signed [31:0]                 fit_c2;
  logic signed [31:0]                 fit_n2;
  logic [15:0]                        fit_ld_mean;
  logic                               fit_busy;

  logic [15:0]                        fit_step;
  logic                               stream_capture;
  logic                               stream_buffer;
  logic                               fit_capture;
  logic                               fit_buffer;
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

  logic [15:0]                        thr_pdl;
  logic [15:0]                        thr_dgd;
  logic [31:0]                        thr_disp;
  logic [31:0]                        thr_narrow;
  logic [15:0]                        step;
  logic [SC_BITS-1:0]                 cap_select;
  logic                               cap_armed;
  logic                               cap_take;
  logic                               cap_commit;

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
    .fit_in_valid       (det_valid),
    .fit_in_last        (det_last),
    .stream_valid       (jones_valid),
    .stream_last        (jones_last),
    .fit_step           (fit_step),
    .stream_capture     (stream_capture),
    .stream_buffer      (stream_buffer),
    .fit_capture        (fit_capture),
    .fit_buffer         (fit_buffer),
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

  // ----------------------------------------------------------------------
  // FFT pipes
  // ----------------------------------------------------------------------

  // A gate opens with the first sample, before the pipe itself is busy
  for (genvar p = 0; p < FFT_PIPES; p++) begin : g_fft
    logic fft_clk;

    jma_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | fft_busy[p] | fft_in_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (fft_clk)
    );

    jma_fft_pipe u_fft (
      .clk       (fft_clk),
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

  // ----------------------------------------------------------------------
  // Jones unit
  // ----------------------------------------------------------------------

  logic jones_clk;

  jma_clock_gate u_jones_gate (
    .clk         (clk),
    .enable      (rst | jones_busy | jones_in_valid),
    .test_enable (scan_en),
    .gated_clk   (jones_clk)
  );

  jma_jones u_jones (
    .clk        (jones_clk),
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
    .det_valid  (det_valid),
    .det_bin    (det_bin),
    .det_first  (det_first),
    .det_last   (det_last),
    .det_re     (det_re),
    .det_im     (det_im),
    .det_ld     (det_ld),
    .out_valid  (jones_valid),
    .out_bin    (jones_bin),
    .out_first  (jones_first),
    .out_last   (jones_last),
    .out_pdl    (jones_pdl),
    .out_dgd    (jones_dgd),
    .busy       (jones_busy)
  );

  // ----------------------------------------------------------------------
  // Fit unit
  // ----------------------------------------------------------------------

  logic fit_clk;

  jma_clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (rst | fit_busy | det_valid),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  jma_fit u_fit (
    .clk         (fit_clk),
    .rst         (rst),
    .in_valid    (det_valid),
    .in_first    (det_first),
    .in_last     (det_last),
    .in_bin      (det_bin),
    .in_det_re   (det_re),
    .in_det_im   (det_im),
    .in_ld       (det_ld),
    .in_step     (fit_step),
    .out_valid   (fit_out_valid),
    .out_first   (fit_out_first),
    .out_last    (fit_out_last),
    .out_bin     (fit_out_bin),
    .out_phase   (fit_out_phase),
    .out_ld      (fit_out_ld),
    .out_unwrap  (fit_out_unwrap),
    .fit_valid   (fit_valid),
    .fit_c1      (fit_c1),
    .fit_c2      (fit_c2),
    .fit_n2      (fit_n2),
    .fit_ld_mean (fit_ld_mean),
    .busy        (fit_busy)
  );

  // ----------------------------------------------------------------------
  // Summary
  // ----------------------------------------------------------------------

  logic       sum_written;
  logic [3:0] sum_alarms;
  logic [2:0] sum_flags;

  jma_summary u_summary (
    .clk             (clk),
    .rst             (rst),
    .bin_valid       (jones_valid),
    .bin_first       (jones_first),
    .bin_last        (jones_last),
    .bin_f           (jones_bin),
    .bin_pdl         (jones_pdl),
    .bin_dgd         (jones_dgd),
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
  // Result capture
  // ----------------------------------------------------------------------

  logic [63:0] capture_word0;
  logic [63:0] capture_word1;
  logic        cap_done;
  logic        cap_done_buffer;
  logic        res_rd_req;
  logic [7:0]  res_rd_addr;
  logic        res_rd_abort;
  logic        res_rd_ack;
  logic [63:0] res_rd_data;

  // Word 0 follows the fit unit's stream and word 1 the Jones unit's late
  // bundle, each into its own macro
  assign capture_word0 = {8'd0, fit_out_unwrap, fit_out_ld, fit_out_phase};
  assign capture_word1 = {32'd0, jones_dgd, jones_pdl};

  jma_result_capture u_result (
    .clk             (clk),
    .rst             (rst),
    .bin0_valid      (fit_out_valid),
    .bin0_f          (fit_out_bin),
    .bin0_first      (fit_out_first),
    .bin0_last       (fit_out_last),
    .word0           (capture_word0),
    .pass0_capture   (fit_capture),
    .pass0_buffer    (fit_buffer),
    .bin1_valid      (jones_valid),
    .bin1_f          (jones_bin),
    .bin1_first      (jones_first),
    .bin1_last       (jones_last),
    .word1           (capture_word1),
    .pass1_capture   (stream_capture),
    .pass1_buffer    (stream_buffer),
    .cap_done        (cap_done),
    .cap_done_buffer (cap_done_buffer),
    .res_rd_req      (res_rd_req),
    .res_rd_addr     (res_rd_addr),
    .res_rd_abort    (res_rd_abort),
    .res_rd_ack      (res_rd_ack),
    .res_rd_data     (res_rd_data)
  );

  // ----------------------------------------------------------------------
  // Registers and port
  // ----------------------------------------------------------------------

  logic        xreq;
  logic        xwe;
  logic [9:0]  xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;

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

endmodule
