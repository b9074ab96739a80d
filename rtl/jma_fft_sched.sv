// ----------------------------------------------------------------------
// jma_fft_sched.sv   Frame and pass schedule, input and bin SRAMs
// ----------------------------------------------------------------------

module jma_fft_sched
  import jma_pkg::*;
#(
  parameter int FFT_PIPES = 4
) (
  input  logic                               clk,
  input  logic                               rst,

  // Tap capture
  output logic                               write_open,
  output logic [1:0]                         slot_release,
  input  logic [1:0]                         slot_ready,
  input  logic [1:0][SC_BITS-1:0]            slot_sc,
  input  logic [1:0][SEQ_BITS-1:0]           slot_seq,
  input  logic [1:0][2:0]                    slot_flags,
  input  logic                               tap_write_enable,
  input  logic [5:0]                         tap_write_addr,
  input  logic [83:0]                        tap_write_data,

  // FFT pipes
  output logic [FFT_PIPES-1:0]               fft_in_valid,
  output logic [FFT_PIPES-1:0]               fft_in_first,
  output logic [FFT_PIPES-1:0][TAP_BITS-1:0] fft_in_re,
  output logic [FFT_PIPES-1:0][TAP_BITS-1:0] fft_in_im,
  input  logic [FFT_PIPES-1:0]               fft_out_valid,
  input  logic [FFT_PIPES-1:0]               fft_out_last,
  input  logic [FFT_PIPES-1:0][5:0]          fft_out_bin,
  input  logic [FFT_PIPES-1:0][BIN_BITS-1:0] fft_out_re,
  input  logic [FFT_PIPES-1:0][BIN_BITS-1:0] fft_out_im,

  // Jones pass, elements a, b, c, d
  output logic                               jones_valid,
  output logic                               jones_first,
  output logic [5:0]                         jones_bin,
  output logic [3:0][BIN_BITS-1:0]           jones_re,
  output logic [3:0][BIN_BITS-1:0]           jones_im,

  // Pass progress: the fit unit input and the per-bin result stream
  input  logic                               fit_in_valid,
  input  logic                               fit_in_last,
  input  logic                               stream_valid,
  input  logic                               stream_last,
  output logic [15:0]                        fit_step,
  output logic                               stream_capture,
  output logic                               stream_buffer,
  output logic                               fit_capture,
  output logic                               fit_buffer,
  output logic [SEQ_BITS-1:0]                cap_done_seq,

  // Summary
  output logic [SC_BITS-1:0]                 summary_sc,
  output logic [SEQ_BITS-1:0]                summary_seq,
  output logic [2:0]                         summary_flags,
  output logic                               summary_captured,
  output logic [15:0]                        summary_thr_pdl,
  output logic [15:0]                        summary_thr_dgd,
  output logic [31:0]                        summary_thr_disp,
  output logic [31:0]                        summary_thr_narrow,
  input  logic                               summary_release,
  input  logic                               credit_return,

  // Registers
  input  logic [15:0]                        thr_pdl,
  input  logic [15:0]                        thr_dgd,
  input  logic [31:0]                        thr_disp,
  input  logic [31:0]                        thr_narrow,
  input  logic [15:0]                        step,
  input  logic [SC_BITS-1:0]                 cap_select,
  input  logic                               cap_armed,
  output logic                               cap_take,
  output logic                               cap_commit
);

  // ----------------------------------------------------------------------
  // Schedule constants
  // ----------------------------------------------------------------------

  // First read of a frame to its first bin write: SRAM read, read register,
  // then the FFT pipe, whose outputs drive the bin SRAM directly
  localparam int BIN_WRITE_DELAY = FFT_LATENCY + 2;

  // Last frame start to the pass start, both counted at the decision cycle
  localparam int PASS_DELAY      = BIN_WRITE_DELAY + POINTS;
  localparam int PASS_SLOTS      = PASS_DELAY / POINTS + 1;
  localparam int PASS_TIMER_BITS = $clog2(PASS_DELAY + 1);
  localparam int PASS_SLOT_BITS  = (PASS_SLOTS > 1) ? $clog2(PASS_SLOTS) : 1;

  // A bank is rewritten no earlier than two frame periods after the last
  // frame start of the snapshot that its pass reads
  localparam int BANK_HOLD       = 2 * POINTS;

  localparam int PIPE_BITS       = (FFT_PIPES > 1) ? $clog2(FFT_PIPES) : 1;
  localparam int OUT_BITS        = (PASS_SLOTS > 1) ? $clog2(PASS_SLOTS) : 1;
  localparam int OUT_DEPTH       = 2 ** OUT_BITS;

  localparam int DESC_DEPTH      = FIFO_BEATS / 4;
  localparam int DESC_BITS       = $clog2(DESC_DEPTH);
  localparam int CREDIT_BITS     = $clog2(FIFO_BEATS + 1);

  // Commit to the return of the last summary credit: pass delay, two read
  // stages and 64 bins, the Jones and fit pipes, a solve of up to 64 cycles,
  // then two summary stages, four beats out and the credit register
  localparam int RESERVE_SPAN    = PASS_DELAY + 2 + POINTS + JONES_LATENCY + FIT_LATENCY
                                   + POINTS + 8;

  // ----------------------------------------------------------------------
  // Frame start
  // ----------------------------------------------------------------------

  logic [FFT_PIPES-1:0]                frame_active_q;
  logic [FFT_PIPES-1:0][5:0]           frame_count_q;
  logic [FFT_PIPES-1:0]                frame_parity_q;
  logic [FFT_PIPES-1:0][1:0]           frame_element;
  logic [FFT_PIPES-1:0]                frame_final;
  logic [FFT_PIPES-1:0]                pipe_free;

  logic [1:0]                          next_element;
  logic [PIPE_BITS-1:0]                next_pipe;
  logic                                next_parity_q;

  logic [1:0]                          bank_free;
  logic                                credit_ok;
  logic                                commit_parity;
  logic                                commit_ok;

  logic [FFT_PIPES-1:0]                start;
  logic [FFT_PIPES-1:0][1:0]           start_element;
  logic [FFT_PIPES-1:0][PIPE_BITS-1:0] start_pipe;
  logic [FFT_PIPES-1:0]                start_parity;
  logic [2:0]                          start_count;
  logic                                commit;
  logic                                last_start;
  logic                                last_start_parity;

  logic [FFT_PIPES-1:0]                pipe_start;
  logic [FFT_PIPES-1:0][1:0]           pipe_start_element;
  logic [FFT_PIPES-1:0]                pipe_start_parity;

  always_comb begin
    for (int p = 0; p < FFT_PIPES; p++)
      pipe_free[p] = ~frame_active_q[p] | (frame_count_q[p] == 6'd63);
  end

  // The snapshot to commit next is the one after the open snapshot
  assign commit_parity = next_parity_q ^ (next_element != 2'd0);
  assign commit_ok     = slot_ready[commit_parity] & bank_free[commit_parity] & credit_ok;

  // Frames start in stream order, as many per cycle as have a free pipe
  always_comb begin
    logic              chain;
    logic [2:0]        element_sum;
    logic [PIPE_BITS:0] pipe_sum;
    chain             = 1'b1;
    start_count       = 3'd0;
    commit            = 1'b0;
    last_start        = 1'b0;
    last_start_parity = 1'b0;
    for (int i = 0; i < FFT_PIPES; i++) begin
      element_sum      = {1'b0, next_element} + 3'(i);
      pipe_sum         = {1'b0, next_pipe} + (PIPE_BITS + 1)'(i);
      if (pipe_sum >= (PIPE_BITS + 1)'(FFT_PIPES))
        pipe_sum = pipe_sum - (PIPE_BITS + 1)'(FFT_PIPES);
      start_element[i] = element_sum[1:0];
      start_pipe[i]    = pipe_sum[PIPE_BITS-1:0];
      start_parity[i]  = next_parity_q ^ element_sum[2];
      chain            = chain & pipe_free[start_pipe[i]] & ((start_element[i] != 2'd0) | commit_ok);
      start[i]         = chain;
      if (chain)
        start_count = start_count + 3'd1;
      if (chain & (start_element[i] == 2'd0))
        commit = 1'b1;
      if (chain & (start_element[i] == 2'd3)) begin
        last_start        = 1'b1;
        last_start_parity = start_parity[i];
      end
    end
  end

  always_comb begin
    pipe_start         = '0;
    pipe_start_element = '0;
    pipe_start_parity  = '0;
    for (int i = 0; i < FFT_PIPES; i++) begin
      if (start[i]) begin
        pipe_start[start_pipe[i]]         = 1'b1;
        pipe_start_element[start_pipe[i]] = start_element[i];
        pipe_start_parity[start_pipe[i]]  = start_parity[i];
      end
    end
  end

  // Four pipes run the four tap sets of a snapshot in lockstep, so frame
  // order and pipe order need no state.
  generate
    if (FFT_PIPES == 4) begin : g_order_fixed
      assign next_element = 2'd0;
      assign next_pipe    = '0;
    end else begin : g_order
      logic [1:0]           next_element_q;
      logic [PIPE_BITS-1:0] next_pipe_q;
      logic [PIPE_BITS:0]   pipe_sum;

      assign pipe_sum = {1'b0, next_pipe_q} + (PIPE_BITS + 1)'(start_count);

      always_ff @(posedge clk) begin
        if (rst) begin
          next_element_q <= 2'd0;
          next_pipe_q    <= '0;
        end else begin
          next_element_q <= next_element_q + start_count[1:0];
          if (pipe_sum >= (PIPE_BITS + 1)'(FFT_PIPES))
            next_pipe_q <= PIPE_BITS'(pipe_sum - (PIPE_BITS + 1)'(FFT_PIPES));
          else
            next_pipe_q <= pipe_sum[PIPE_BITS-1:0];
        end
      end

      assign next_element = next_element_q;
      assign next_pipe    = next_pipe_q;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (rst)
      next_parity_q <= 1'b0;
    else if (last_start)
      next_parity_q <= ~last_start_parity;
  end

  // ----------------------------------------------------------------------
  // Pipe frame counters
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active_q <= '0;
      frame_count_q  <= '0;
    end else begin
      for (int p = 0; p < FFT_PIPES; p++) begin
        if (pipe_start[p]) begin
          frame_active_q[p] <= 1'b1;
          frame_count_q[p]  <= 6'd0;
        end else if (frame_active_q[p]) begin
          frame_count_q[p] <= frame_count_q[p] + 6'd1;
          if (frame_count_q[p] == 6'd63)
            frame_active_q[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < FFT_PIPES; p++) begin
      if (pipe_start[p])
        frame_parity_q[p] <= pipe_start_parity[p];
    end
  end

  generate
    if (FFT_PIPES == 4) begin : g_element_fixed
      for (genvar p = 0; p < 4; p++) begin : g_pipe
        assign frame_element[p] = 2'(p);
      end
    end else begin : g_element
      logic [FFT_PIPES-1:0][1:0] frame_element_q;

      always_ff @(posedge clk) begin
        for (int p = 0; p < FFT_PIPES; p++) begin
          if (pipe_start[p])
            frame_element_q[p] <= pipe_start_element[p];
        end
      end

      assign frame_element = frame_element_q;
    end
  endgenerate

  always_comb begin
    for (int p = 0; p < FFT_PIPES; p++)
      frame_final[p] = (frame_element[p] == 2'd3);
  end

  // ----------------------------------------------------------------------
  // Input SRAMs
  // ----------------------------------------------------------------------

  logic [FFT_PIPES-1:0] reading;
  logic [3:0]           input_read;
  logic [3:0][5:0]      input_read_addr;
  logic [3:0][20:0]     input_rdata;
  logic                 read_next;

  always_comb begin
    for (int p = 0; p < FFT_PIPES; p++)
      reading[p] = frame_active_q[p] & ~frame_count_q[p][5];
  end

  always_comb begin
    input_read      = '0;
    input_read_addr = '0;
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < FFT_PIPES; p++) begin
        if (reading[p] & (frame_element[p] == 2'(e))) begin
          input_read[e]      = 1'b1;
          input_read_addr[e] = {frame_parity_q[p], frame_count_q[p][4:0]};
        end
      end
    end
  end

  // Taps are written only into cycles that no frame reads. Frames start in
  // order, so any start includes the first candidate, whose terms are all
  // registers.
  always_comb begin
    read_next = start[0];
    for (int p = 0; p < FFT_PIPES; p++) begin
      if (reading[p] & (frame_count_q[p][4:0] != 5'd31))
        read_next = 1'b1;
    end
  end

  assign write_open = ~read_next;

  always_comb begin
    slot_release = 2'b00;
    for (int p = 0; p < FFT_PIPES; p++) begin
      if (reading[p] & frame_final[p] & (frame_count_q[p][4:0] == 5'd31))
        slot_release[frame_parity_q[p]] = 1'b1;
    end
  end

  generate
    for (genvar e = 0; e < 4; e++) begin : g_input
      jma_sram_in u_ram (
        .clk   (clk),
        .ce    (input_read[e] | tap_write_enable),
        .we    (tap_write_enable),
        .addr  (input_read[e] ? input_read_addr[e] : tap_write_addr),
        .wdata (tap_write_data[21*e +: 21]),
        .rdata (input_rdata[e])
      );
    end
  endgenerate

  // ----------------------------------------------------------------------
  // FFT feed
  // ----------------------------------------------------------------------

  logic [FFT_PIPES-1:0]                read_valid_q;
  logic [FFT_PIPES-1:0]                read_first_q;
  logic [FFT_PIPES-1:0]                read_zero_q;
  logic [FFT_PIPES-1:0][1:0]           read_element;
  logic [FFT_PIPES-1:0]                feed_valid_q;
  logic [FFT_PIPES-1:0]                feed_first_q;
  logic [FFT_PIPES-1:0][19:0]          feed_data_q;
  logic [FFT_PIPES-1:0]                feed_marker_q;
  logic [FFT_PIPES-1:0]                marker_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= '0;
      read_first_q <= '0;
      feed_valid_q <= '0;
      feed_first_q <= '0;
    end else begin
      for (int p = 0; p < FFT_PIPES; p++) begin
        read_valid_q[p] <= frame_active_q[p];
        read_first_q[p] <= frame_active_q[p] & (frame_count_q[p] == 6'd0);
        feed_valid_q[p] <= read_valid_q[p];
        feed_first_q[p] <= read_first_q[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < FFT_PIPES; p++)
      read_zero_q[p] <= frame_count_q[p][5];
  end

  generate
    if (FFT_PIPES == 4) begin : g_read_element_fixed
      assign read_element = frame_element;
    end else begin : g_read_element
      logic [FFT_PIPES-1:0][1:0] read_element_q;

      always_ff @(posedge clk) begin
        for (int p = 0; p < FFT_PIPES; p++)
          read_element_q[p] <= frame_element[p];
      end

      assign read_element = read_element_q;
    end
  endgenerate

  // Outside a frame, in its second half and after the last marker the
  // feed is zero, which also keeps unread SRAM outputs away from the pipe.
  always_ff @(posedge clk) begin
    for (int p = 0; p < FFT_PIPES; p++) begin
      logic zero;
      zero = ~read_valid_q[p] | read_zero_q[p]
             | (~read_first_q[p] & (marker_seen_q[p] | feed_marker_q[p]));
      feed_data_q[p]   <= zero ? 20'd0 : input_rdata[read_element[p]][19:0];
      feed_marker_q[p] <= ~zero & input_rdata[read_element[p]][20];
      marker_seen_q[p] <= ~read_first_q[p] & (marker_seen_q[p] | feed_marker_q[p]);
    end
  end

  always_comb begin
    for (int p = 0; p < FFT_PIPES; p++) begin
      fft_in_valid[p] = feed_valid_q[p];
      fft_in_first[p] = feed_first_q[p];
      fft_in_re[p]    = feed_data_q[p][9:0];
      fft_in_im[p]    = feed_data_q[p][19:10];
    end
  end

  // ----------------------------------------------------------------------
  // FFT output frames
  // ----------------------------------------------------------------------

  // Each pipe may hold up to PASS_SLOTS frames between start and last
  // output, because a frame's outputs begin more than 64 cycles after it.
  logic [FFT_PIPES-1:0][OUT_DEPTH-1:0] out_parity_q;
  logic [FFT_PIPES-1:0][OUT_BITS-1:0]  out_head_q;
  logic [FFT_PIPES-1:0][OUT_BITS-1:0]  out_tail_q;
  logic [FFT_PIPES-1:0]                out_parity;
  logic [FFT_PIPES-1:0][1:0]           out_element;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_head_q <= '0;
      out_tail_q <= '0;
    end else begin
      for (int p = 0; p < FFT_PIPES; p++) begin
        if (pipe_start[p])
          out_tail_q[p] <= out_tail_q[p] + 1'b1;
        if (fft_out_valid[p] & fft_out_last[p])
          out_head_q[p] <= out_head_q[p] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < FFT_PIPES; p++) begin
      if (pipe_start[p])
        out_parity_q[p][out_tail_q[p]] <= pipe_start_parity[p];
    end
  end

  always_comb begin
    for (int p = 0; p < FFT_PIPES; p++)
      out_parity[p] = out_parity_q[p][out_head_q[p]];
  end

  generate
    if (FFT_PIPES == 4) begin : g_out_element_fixed
      assign out_element = frame_element;
    end else begin : g_out_element
      logic [FFT_PIPES-1:0][OUT_DEPTH-1:0][1:0] out_element_q;

      always_ff @(posedge clk) begin
        for (int p = 0; p < FFT_PIPES; p++) begin
          if (pipe_start[p])
            out_element_q[p][out_tail_q[p]] <= pipe_start_element[p];
        end
      end

      always_comb begin
        for (int p = 0; p < FFT_PIPES; p++)
          out_element[p] = out_element_q[p][out_head_q[p]];
      end
    end
  endgenerate

  // ----------------------------------------------------------------------
  // Bank interlock
  // ----------------------------------------------------------------------

  localparam int HOLD_BITS = $clog2(BANK_HOLD);

  logic [1:0][HOLD_BITS-1:0] bank_hold_q;
  logic [1:0]                bank_free_q;

  // The free flag is registered beside its counter to keep the compare off
  // the commit path
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_hold_q <= '0;
      bank_free_q <= 2'b11;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (|(start & ~(start_parity ^ {FFT_PIPES{b[0]}}))) begin
          bank_hold_q[b] <= HOLD_BITS'(BANK_HOLD - 1);
          bank_free_q[b] <= 1'b0;
        end else if (bank_hold_q[b] != '0) begin
          bank_hold_q[b] <= bank_hold_q[b] - 1'b1;
          bank_free_q[b] <= (bank_hold_q[b] == HOLD_BITS'(1));
        end
      end
    end
  end

  assign bank_free = bank_free_q;

  // ----------------------------------------------------------------------
  // Pass timing
  // ----------------------------------------------------------------------

  logic [PASS_SLOTS-1:0]                      pass_wait_q;
  logic [PASS_SLOTS-1:0][PASS_TIMER_BITS-1:0] pass_timer_q;
  logic [PASS_SLOT_BITS-1:0]                  pass_alloc_q;
  logic                                       pass_go;
  logic                                       pass_active_q;
  logic [5:0]                                 pass_count_q;
  logic                                       pass_parity_q;
  logic [5:0]                                 pass_addr;

  // A timer expires a cycle ahead of the pass start, so the start is a
  // register and the compare stays off the pass counter
  logic pass_go_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_go_q <= 1'b0;
    end else begin
      pass_go_q <= 1'b0;
      for (int k = 0; k < PASS_SLOTS; k++) begin
        if (pass_wait_q[k] & (pass_timer_q[k] == '0))
          pass_go_q <= 1'b1;
      end
    end
  end

  assign pass_go = pass_go_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_wait_q  <= '0;
      pass_timer_q <= '0;
      pass_alloc_q <= '0;
    end else begin
      for (int k = 0; k < PASS_SLOTS; k++) begin
        if (last_start & (pass_alloc_q == PASS_SLOT_BITS'(k))) begin
          pass_wait_q[k]  <= 1'b1;
          pass_timer_q[k] <= PASS_TIMER_BITS'(PASS_DELAY - 2);
        end else if (pass_wait_q[k]) begin
          if (pass_timer_q[k] == '0)
            pass_wait_q[k] <= 1'b0;
          else
            pass_timer_q[k] <= pass_timer_q[k] - 1'b1;
        end
      end
      if (last_start)
        pass_alloc_q <= (pass_alloc_q == PASS_SLOT_BITS'(PASS_SLOTS - 1)) ? '0 : pass_alloc_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active_q <= 1'b0;
      pass_count_q  <= 6'd0;
      pass_parity_q <= 1'b0;
    end else begin
      if (pass_go) begin
        pass_active_q <= 1'b1;
        pass_count_q  <= 6'd0;
      end else if (pass_active_q) begin
        pass_count_q <= pass_count_q + 6'd1;
        if (pass_count_q == 6'd63)
          pass_active_q <= 1'b0;
      end
      if (pass_active_q & (pass_count_q == 6'd63))
        pass_parity_q <= ~pass_parity_q;
    end
  end

  // Bins in frequency order f = -32..31, stored at f mod 64
  assign pass_addr = {~pass_count_q[5], pass_count_q[4:0]};

  // ----------------------------------------------------------------------
  // Bin SRAMs
  // ----------------------------------------------------------------------

  logic [3:0][1:0]           bank_write;
  logic [3:0][5:0]           bank_write_addr;
  logic [3:0][27:0]          bank_write_data;
  logic [3:0][1:0][27:0]     bank_rdata;

  always_comb begin
    bank_write      = '0;
    bank_write_addr = '0;
    bank_write_data = '0;
    for (int e = 0; e < 4; e++) begin
      for (int p = 0; p < FFT_PIPES; p++) begin
        if (fft_out_valid[p] & (out_element[p] == 2'(e))) begin
          bank_write[e][out_parity[p]] = 1'b1;
          bank_write_addr[e]           = fft_out_bin[p];
          bank_write_data[e]           = {fft_out_im[p], fft_out_re[p]};
        end
      end
    end
  end

  generate
    for (genvar e = 0; e < 4; e++) begin : g_bin
      for (genvar b = 0; b < 2; b++) begin : g_bank
        logic bank_read;

        assign bank_read = pass_active_q & (pass_parity_q == b[0]);

        jma_sram_bin u_ram (
          .clk   (clk),
          .ce    (bank_read | bank_write[e][b]),
          .we    (bank_write[e][b]),
          .addr  (bank_write[e][b] ? bank_write_addr[e] : pass_addr),
          .wdata (bank_write_data[e]),
          .rdata (bank_rdata[e][b])
        );
      end
    end
  endgenerate

  // ----------------------------------------------------------------------
  // Jones feed
  // ----------------------------------------------------------------------

  logic                       pass_read_valid_q;
  logic                       pass_read_first_q;
  logic [5:0]                 pass_read_bin_q;
  logic                       pass_read_parity_q;
  logic                       jones_valid_q;
  logic                       jones_first_q;
  logic [5:0]                 jones_bin_q;
  logic [3:0][27:0]           jones_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_read_valid_q <= 1'b0;
      pass_read_first_q <= 1'b0;
      jones_valid_q     <= 1'b0;
      jones_first_q     <= 1'b0;
    end else begin
      pass_read_valid_q <= pass_active_q;
      pass_read_first_q <= pass_active_q & (pass_count_q == 6'd0);
      jones_valid_q     <= pass_read_valid_q;
      jones_first_q     <= pass_read_first_q;
    end
  end

  always_ff @(posedge clk) begin
    pass_read_bin_q    <= pass_addr;
    pass_read_parity_q <= pass_parity_q;
    jones_bin_q        <= pass_read_bin_q;
  end

  // Bank read data is registered at once, and is zero between passes
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++)
      jones_data_q[e] <= pass_read_valid_q ? bank_rdata[e][pass_read_parity_q] : 28'd0;
  end

  assign jones_valid = jones_valid_q;
  assign jones_first = jones_first_q;
  assign jones_bin   = jones_bin_q;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      jones_re[e] = jones_data_q[e][13:0];
      jones_im[e] = jones_data_q[e][27:14];
    end
  end

  // ----------------------------------------------------------------------
  // Summary credits
  // ----------------------------------------------------------------------

  logic [CREDIT_BITS-1:0] credit_count_q;
  logic [CREDIT_BITS-1:0] credit_count_next;
  logic                   credit_ok_q;

  assign credit_count_next = credit_count_q - (commit ? CREDIT_BITS'(4) : '0) + CREDIT_BITS'(credit_return);
  assign credit_ok         = credit_ok_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count_q <= CREDIT_BITS'(FIFO_BEATS);
      credit_ok_q    <= 1'b1;
    end else begin
      credit_count_q <= credit_count_next;
      credit_ok_q    <= (credit_count_next >= CREDIT_BITS'(4));
    end
  end

  // ----------------------------------------------------------------------
  // Commit and descriptors
  // ----------------------------------------------------------------------

  logic                                 capture;
  logic                                 last_buffer_q;

  logic [DESC_DEPTH-1:0][SC_BITS-1:0]   desc_sc_q;
  logic [DESC_DEPTH-1:0][SEQ_BITS-1:0]  desc_seq_q;
  logic [DESC_DEPTH-1:0][2:0]           desc_flags_q;
  logic [DESC_DEPTH-1:0]                desc_capture_q;
  logic [DESC_DEPTH-1:0]                desc_buffer_q;
  logic [DESC_DEPTH-1:0][15:0]          desc_thr_pdl_q;
  logic [DESC_DEPTH-1:0][15:0]          desc_thr_dgd_q;
  logic [DESC_DEPTH-1:0][31:0]          desc_thr_disp_q;
  logic [DESC_DEPTH-1:0][31:0]          desc_thr_narrow_q;
  logic [DESC_DEPTH-1:0][15:0]          desc_step_q;

  logic [DESC_BITS-1:0]                 desc_write_q;
  logic [DESC_BITS-1:0]                 desc_fit_q;
  logic [DESC_BITS-1:0]                 desc_stream_q;
  logic [DESC_BITS-1:0]                 desc_summary_q;

  // The arm is cleared by the same commit that takes it, so a one-shot
  // capture can match exactly one snapshot.
  assign capture    = commit & cap_armed & (slot_sc[commit_parity] == cap_select);
  assign cap_take   = capture;
  assign cap_commit = capture;

  always_ff @(posedge clk) begin
    if (rst)
      last_buffer_q <= 1'b0;
    else if (capture)
      last_buffer_q <= ~last_buffer_q;
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      desc_sc_q[desc_write_q]         <= slot_sc[commit_parity];
      desc_seq_q[desc_write_q]        <= slot_seq[commit_parity];
      desc_flags_q[desc_write_q]      <= slot_flags[commit_parity];
      desc_capture_q[desc_write_q]    <= capture;
      desc_buffer_q[desc_write_q]     <= ~last_buffer_q;
      desc_thr_pdl_q[desc_write_q]    <= thr_pdl;
      desc_thr_dgd_q[desc_write_q]    <= thr_dgd;
      desc_thr_disp_q[desc_write_q]   <= thr_disp;
      desc_thr_narrow_q[desc_write_q] <= thr_narrow;
      desc_step_q[desc_write_q]       <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_q   <= '0;
      desc_fit_q     <= '0;
      desc_stream_q  <= '0;
      desc_summary_q <= '0;
    end else begin
      if (commit)
        desc_write_q <= desc_write_q + 1'b1;
      if (fit_in_valid & fit_in_last)
        desc_fit_q <= desc_fit_q + 1'b1;
      if (stream_valid & stream_last)
        desc_stream_q <= desc_stream_q + 1'b1;
      if (summary_release)
        desc_summary_q <= desc_summary_q + 1'b1;
    end
  end

  // Sequence number of the pass that last left the result stream, held
  // for the capture status after the last result write
  always_ff @(posedge clk) begin
    if (rst)
      cap_done_seq <= '0;
    else if (stream_valid & stream_last)
      cap_done_seq <= desc_seq_q[desc_stream_q];
  end

  assign fit_step           = desc_step_q[desc_fit_q];
  assign stream_capture     = desc_capture_q[desc_stream_q];
  assign stream_buffer      = desc_buffer_q[desc_stream_q];
  assign fit_capture        = desc_capture_q[desc_fit_q];
  assign fit_buffer         = desc_buffer_q[desc_fit_q];

  assign summary_sc         = desc_sc_q[desc_summary_q];
  assign summary_seq        = desc_seq_q[desc_summary_q];
  assign summary_flags      = desc_flags_q[desc_summary_q];
  assign summary_captured   = desc_capture_q[desc_summary_q];
  assign summary_thr_pdl    = desc_thr_pdl_q[desc_summary_q];
  assign summary_thr_dgd    = desc_thr_dgd_q[desc_summary_q];
  assign summary_thr_disp   = desc_thr_disp_q[desc_summary_q];
  assign summary_thr_narrow = desc_thr_narrow_q[desc_summary_q];

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Checks wait for a known low reset, which the synchronizer gives only
  // after two edges from power-up

  // Bank state as the assertions see it: filled by a frame's last write,
  // emptied by the last read of its pass
  logic [3:0][1:0]                   bank_filled_q;
  logic [DESC_BITS:0]                desc_count_q;
  logic [FFT_PIPES-1:0][OUT_BITS:0]  out_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count_q <= '0;
    end else begin
      for (int p = 0; p < FFT_PIPES; p++)
        out_count_q[p] <= out_count_q[p] + (OUT_BITS + 1)'(pipe_start[p])
                          - (OUT_BITS + 1)'(fft_out_valid[p] & fft_out_last[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_filled_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < 2; b++) begin
          if (pass_active_q & (pass_count_q == 6'd63) & (pass_parity_q == b[0]))
            bank_filled_q[e][b] <= 1'b0;
          for (int p = 0; p < FFT_PIPES; p++) begin
            if (fft_out_valid[p] & fft_out_last[p] & (out_element[p] == 2'(e)) & (out_parity[p] == b[0]))
              bank_filled_q[e][b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      desc_count_q <= '0;
    else
      desc_count_q <= desc_count_q + (DESC_BITS + 1)'(commit) - (DESC_BITS + 1)'(summary_release);
  end

  // No bank is written while its pass still has bins to read
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (bank_write & bank_filled_q) == '0);

  // A pass reads only banks that hold a whole snapshot
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pass_go |=> (bank_filled_q[0][pass_parity_q] & bank_filled_q[1][pass_parity_q]
                 & bank_filled_q[2][pass_parity_q] & bank_filled_q[3][pass_parity_q]));

  // Single-port SRAMs: never a read and a write in one cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(tap_write_enable & (|input_read)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(pass_active_q & (bank_write[0][pass_parity_q] | bank_write[1][pass_parity_q]
                       | bank_write[2][pass_parity_q] | bank_write[3][pass_parity_q])));

  // A pipe's bins come exactly BIN_WRITE_DELAY cycles after its first read
  logic [FFT_PIPES-1:0][BIN_WRITE_DELAY+POINTS-2:0] first_read_line_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_read_line_q <= '0;
    end else begin
      for (int p = 0; p < FFT_PIPES; p++)
        first_read_line_q[p] <= {first_read_line_q[p][BIN_WRITE_DELAY+POINTS-3:0],
                                 frame_active_q[p] & (frame_count_q[p] == 6'd0)};
    end
  end

  for (genvar p = 0; p < FFT_PIPES; p++) begin : g_check_pipe
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      first_read_line_q[p][BIN_WRITE_DELAY-1] |-> fft_out_valid[p] & (fft_out_bin[p] == 6'd0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      first_read_line_q[p][BIN_WRITE_DELAY+POINTS-2] |-> fft_out_valid[p] & fft_out_last[p]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      fft_out_valid[p] & fft_out_last[p] |-> first_read_line_q[p][BIN_WRITE_DELAY+POINTS-2]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) fft_out_valid[p] |-> (out_count_q[p] != '0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) out_count_q[p] <= (OUT_BITS + 1)'(PASS_SLOTS));
  end

  // A slot is committed only after its previous snapshot left the pipes
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit |-> ((frame_active_q & (frame_parity_q ^ {FFT_PIPES{~commit_parity}})) == '0));

  // Credits bound the descriptors in flight
  assert property (@(posedge clk) disable iff (rst !== 1'b0) desc_count_q <= (DESC_BITS + 1)'(DESC_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(summary_release & (desc_count_q == '0)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_count_q <= CREDIT_BITS'(FIFO_BEATS));

  // The reservation must cover a full-rate stream at four pipes
  assert property (@(posedge clk) RESERVE_SPAN <= DESC_DEPTH * POINTS);

endmodule
