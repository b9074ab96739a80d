// ----------------------------------------------------------------------
// jma_summary.sv   Per-snapshot summary, alarms and result stream FIFO
// ----------------------------------------------------------------------

module jma_summary
  import jma_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Per-bin stream of the fit unit
  input  logic                bin_valid,
  input  logic                bin_first,
  input  logic                bin_last,
  input  logic [5:0]          bin_f,
  input  logic [15:0]         bin_pdl,
  input  logic [15:0]         bin_dgd,

  // Fit results of the pass
  input  logic                fit_valid,
  input  logic [31:0]         fit_c1,
  input  logic [31:0]         fit_c2,
  input  logic [31:0]         fit_n2,
  input  logic [15:0]         fit_ld_mean,

  // Descriptor of the oldest pass without a summary
  input  logic [SC_BITS-1:0]  desc_sc,
  input  logic [SEQ_BITS-1:0] desc_seq,
  input  logic [2:0]          desc_flags,
  input  logic                desc_captured,
  input  logic [15:0]         desc_thr_pdl,
  input  logic [15:0]         desc_thr_dgd,
  input  logic [31:0]         desc_thr_disp,
  input  logic [31:0]         desc_thr_narrow,
  output logic                desc_release,
  output logic                credit_return,

  // Result stream
  output logic                res_valid,
  output logic                res_last,
  output logic [63:0]         res_data,
  input  logic                res_ready,

  // Events to the registers
  output logic                sum_written,
  output logic [3:0]          sum_alarms,
  output logic [2:0]          sum_flags
);

  localparam int SUMMARIES  = FIFO_BEATS / 4;
  localparam int ENTRY_BITS = $clog2(SUMMARIES);

  // ----------------------------------------------------------------------
  // Per-bin accumulation
  // ----------------------------------------------------------------------

  // PDL over f = -31..31, DGD over the pairs ending at f = -30..31
  logic        pdl_used;
  logic        dgd_used;
  logic [15:0] pdl_value;
  logic [15:0] dgd_value;
  logic [15:0] pdl_max_q;
  logic [21:0] pdl_sum_q;
  logic [15:0] dgd_max_q;
  logic [21:0] dgd_sum_q;
  logic [15:0] pdl_max_next;
  logic [21:0] pdl_sum_next;
  logic [15:0] dgd_max_next;
  logic [21:0] dgd_sum_next;
  logic [15:0] pdl_max_base;
  logic [21:0] pdl_sum_base;
  logic [15:0] dgd_max_base;
  logic [21:0] dgd_sum_base;

  assign pdl_used  = (bin_f != 6'd32);
  assign dgd_used  = (bin_f != 6'd32) & (bin_f != 6'd33);
  assign pdl_value = pdl_used ? bin_pdl : 16'd0;
  assign dgd_value = dgd_used ? bin_dgd : 16'd0;

  assign pdl_max_base = bin_first ? 16'd0 : pdl_max_q;
  assign pdl_sum_base = bin_first ? 22'd0 : pdl_sum_q;
  assign dgd_max_base = bin_first ? 16'd0 : dgd_max_q;
  assign dgd_sum_base = bin_first ? 22'd0 : dgd_sum_q;

  assign pdl_max_next = (pdl_value > pdl_max_base) ? pdl_value : pdl_max_base;
  assign pdl_sum_next = pdl_sum_base + 22'(pdl_value);
  assign dgd_max_next = (dgd_value > dgd_max_base) ? dgd_value : dgd_max_base;
  assign dgd_sum_next = dgd_sum_base + 22'(dgd_value);

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      pdl_max_q <= pdl_max_next;
      pdl_sum_q <= pdl_sum_next;
      dgd_max_q <= dgd_max_next;
      dgd_sum_q <= dgd_sum_next;
    end
  end

  // Held from the last bin until the fit result, because the next pass
  // may begin its bins before this pass's solve is done
  logic [15:0] hold_pdl_max_q;
  logic [21:0] hold_pdl_sum_q;
  logic [15:0] hold_dgd_max_q;
  logic [21:0] hold_dgd_sum_q;

  always_ff @(posedge clk) begin
    if (bin_valid & bin_last) begin
      hold_pdl_max_q <= pdl_max_next;
      hold_pdl_sum_q <= pdl_sum_next;
      hold_dgd_max_q <= dgd_max_next;
      hold_dgd_sum_q <= dgd_sum_next;
    end
  end

  // ----------------------------------------------------------------------
  // Summary stages
  // ----------------------------------------------------------------------

  // Means as (sum * constant + 2^15) >> 16, constants 1040 = 2^10 + 2^4
  // for 63 bins and 1057 = 2^10 + 2^5 + 1 for 62 pairs
  logic [32:0] pdl_scaled;
  logic [32:0] dgd_scaled;

  assign pdl_scaled = {1'b0, hold_pdl_sum_q, 10'd0} + {7'd0, hold_pdl_sum_q, 4'd0} + 33'd32768;
  assign dgd_scaled = {1'b0, hold_dgd_sum_q, 10'd0} + {6'd0, hold_dgd_sum_q, 5'd0}
                      + {11'd0, hold_dgd_sum_q} + 33'd32768;

  logic        stage_b_q;
  logic        stage_c_q;
  logic [15:0] stage_pdl_max_q;
  logic [15:0] stage_pdl_mean_q;
  logic [15:0] stage_dgd_max_q;
  logic [15:0] stage_dgd_mean_q;
  logic [31:0] stage_c1_q;
  logic [31:0] stage_c2_q;
  logic [31:0] stage_n2_q;
  logic [15:0] stage_ld_mean_q;
  logic [31:0] stage_c2_abs_q;
  logic [31:0] stage_n2_neg_q;
  logic        stage_n2_below_q;
  logic [15:0] stage_thr_pdl_q;
  logic [15:0] stage_thr_dgd_q;
  logic [31:0] stage_thr_disp_q;
  logic [31:0] stage_thr_narrow_q;

  // The summary starts once the pass's bins and its fit result are both in,
  // which may come in either order. With the bins already held it starts
  // in the fit result's cycle, because the next pass's last bin may
  // overwrite the hold then.
  logic stats_ready_q;
  logic fit_ready_q;
  logic summary_start;

  assign summary_start = stats_ready_q & (fit_valid | fit_ready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      stats_ready_q <= 1'b0;
      fit_ready_q   <= 1'b0;
      stage_b_q     <= 1'b0;
      stage_c_q     <= 1'b0;
    end else begin
      stats_ready_q <= (bin_valid & bin_last) | (stats_ready_q & ~summary_start);
      fit_ready_q   <= (fit_valid | fit_ready_q) & ~summary_start;
      stage_b_q     <= summary_start;
      stage_c_q     <= stage_b_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_valid) begin
      stage_c1_q      <= fit_c1;
      stage_c2_q      <= fit_c2;
      stage_n2_q      <= fit_n2;
      stage_ld_mean_q <= fit_ld_mean;
    end
  end

  // The pass's thresholds are taken here, a cycle ahead of the compares,
  // so the descriptor select has a cycle of its own
  always_ff @(posedge clk) begin
    if (summary_start) begin
      stage_pdl_max_q    <= hold_pdl_max_q;
      stage_pdl_mean_q   <= pdl_scaled[31:16];
      stage_dgd_max_q    <= hold_dgd_max_q;
      stage_dgd_mean_q   <= dgd_scaled[31:16];
      stage_thr_pdl_q    <= desc_thr_pdl;
      stage_thr_dgd_q    <= desc_thr_dgd;
      stage_thr_disp_q   <= desc_thr_disp;
      stage_thr_narrow_q <= desc_thr_narrow;
    end
  end

  // |c2| needs 32 unsigned bits for c2 = -2^31, and -n2 counts only when n2 < 0
  always_ff @(posedge clk) begin
    if (stage_b_q) begin
      stage_c2_abs_q   <= stage_c2_q[31] ? (~stage_c2_q + 32'd1) : stage_c2_q;
      stage_n2_neg_q   <= ~stage_n2_q + 32'd1;
      stage_n2_below_q <= stage_n2_q[31];
    end
  end

  logic [3:0] alarms;

  assign alarms[0] = stage_pdl_max_q > stage_thr_pdl_q;
  assign alarms[1] = stage_dgd_max_q > stage_thr_dgd_q;
  assign alarms[2] = stage_c2_abs_q > stage_thr_disp_q;
  assign alarms[3] = stage_n2_below_q & (stage_n2_neg_q > stage_thr_narrow_q);

  logic push;

  assign push         = stage_c_q;
  assign desc_release = push;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_written <= 1'b0;
      sum_alarms  <= 4'd0;
      sum_flags   <= 3'd0;
    end else begin
      sum_written <= push;
      sum_alarms  <= push ? alarms : 4'd0;
      sum_flags   <= push ? desc_flags : 3'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Summary FIFO
  // ----------------------------------------------------------------------

  // One entry holds the four beats of a summary without their zero fields
  logic [SUMMARIES-1:0][59:0] fifo_beat0_q;
  logic [SUMMARIES-1:0][31:0] fifo_beat1_q;
  logic [SUMMARIES-1:0][63:0] fifo_beat2_q;
  logic [SUMMARIES-1:0][47:0] fifo_beat3_q;
  logic [ENTRY_BITS:0]        fifo_write_q;
  logic [ENTRY_BITS:0]        fifo_read_q;
  logic [1:0]                 fifo_beat_q;
  logic                       fifo_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_beat0_q[fifo_write_q[ENTRY_BITS-1:0]] <= {stage_pdl_mean_q, stage_pdl_max_q, alarms, desc_captured,
                                                     desc_flags, desc_seq, desc_sc};
      fifo_beat1_q[fifo_write_q[ENTRY_BITS-1:0]] <= {stage_dgd_mean_q, stage_dgd_max_q};
      fifo_beat2_q[fifo_write_q[ENTRY_BITS-1:0]] <= {stage_c2_q, stage_c1_q};
      fifo_beat3_q[fifo_write_q[ENTRY_BITS-1:0]] <= {stage_ld_mean_q, stage_n2_q};
    end
  end

  assign fifo_empty = (fifo_write_q == fifo_read_q);

  logic [63:0] head_beat;

  always_comb begin
    case (fifo_beat_q)
      2'd0:    head_beat = {fifo_beat0_q[fifo_read_q[ENTRY_BITS-1:0]][59:28], 4'd0,
                            fifo_beat0_q[fifo_read_q[ENTRY_BITS-1:0]][27:0]};
      2'd1:    head_beat = {32'd0, fifo_beat1_q[fifo_read_q[ENTRY_BITS-1:0]]};
      2'd2:    head_beat = fifo_beat2_q[fifo_read_q[ENTRY_BITS-1:0]];
      default: head_beat = {16'd0, fifo_beat3_q[fifo_read_q[ENTRY_BITS-1:0]]};
    endcase
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  // res_ready reaches the load enable and the FIFO read without a register,
  // so a beat taken in this cycle is replaced in the same cycle. Every term
  // but res_ready is settled from registers before the load, which keeps
  // the pin to one gate and the enable buffers.
  logic        load;
  logic        pop;
  logic        res_valid_q;
  logic        res_last_q;
  logic [63:0] res_data_q;
  logic [63:0] next_data;
  logic        next_last;

  assign load      = res_ready | ~res_valid_q;
  assign pop       = load & ~fifo_empty;
  assign next_data = fifo_empty ? 64'd0 : head_beat;
  assign next_last = ~fifo_empty & (fifo_beat_q == 2'd3);

  always_ff @(posedge clk) begin
    if (rst)
      res_valid_q <= 1'b0;
    else if (load)
      res_valid_q <= ~fifo_empty;
  end

  // Without a reset mux in front, the data loads in every cycle of a reset,
  // because res_valid is low, and the empty FIFO gives zero
  always_ff @(posedge clk) begin
    if (load) begin
      res_last_q <= next_last;
      res_data_q <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_q  <= '0;
      fifo_read_q   <= '0;
      fifo_beat_q   <= 2'd0;
      credit_return <= 1'b0;
    end else begin
      if (push)
        fifo_write_q <= fifo_write_q + 1'b1;
      if (pop) begin
        fifo_beat_q <= fifo_beat_q + 2'd1;
        if (fifo_beat_q == 2'd3)
          fifo_read_q <= fifo_read_q + 1'b1;
      end
      credit_return <= pop;
    end
  end

  assign res_valid = res_valid_q;
  assign res_last  = res_last_q;
  assign res_data  = res_data_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Checks wait for a known low reset, which the synchronizer gives only
  // after two edges from power-up

  // Each pass gives one last bin and one fit result before the next pass's
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(bin_valid & bin_last & stats_ready_q & ~summary_start));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fit_valid & fit_ready_q));

  // The scheduler's reservation leaves room for every summary
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> ((fifo_write_q - fifo_read_q) < (ENTRY_BITS + 1)'(SUMMARIES)));

  // The pipeline holds one summary at a time
  assert property (@(posedge clk) disable iff (rst !== 1'b0) summary_start |-> !stage_b_q && !stage_c_q);

endmodule
