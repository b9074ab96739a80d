// ----------------------------------------------------------------------
// status_miter.sv   Capture status of jma_regs against mutant 95
// ----------------------------------------------------------------------

module status_miter #(
  parameter int LATE_AFTER_FIT = 31,
  parameter bit FREE_LATE      = 1'b0
) (
  input logic        clk,
  input logic        rst,
  input logic        pass_go,
  input logic        pass_capture_in,
  input logic        pass_buffer_in,
  input logic        late_free,
  input logic [7:0]  reset_bins,
  input logic [11:0] reset_f,
  input logic [63:0] word0,
  input logic [63:0] word1,
  input logic        xreq,
  input logic        xwe,
  input logic [9:0]  xaddr,
  input logic [31:0] xwdata,
  input logic        cap_take,
  input logic        cap_commit,
  input logic [15:0] cap_done_seq,
  input logic        sum_written,
  input logic [3:0]  sum_alarms,
  input logic [2:0]  sum_flags
);

  // ----------------------------------------------------------------------
  // Pass schedule
  // ----------------------------------------------------------------------

  // A pass gives 64 bins, f = -32 to 31 at address f mod 64, one per cycle,
  // and the next pass may start in the cycle after its last bin (plan, 2.1
  // and 2.4). Both streams of a pass carry the capture decision and buffer
  // of its one descriptor (plan, 2.3).
  logic       active    = 1'b0;
  logic [5:0] count     = '0;
  logic       capture_q = 1'b0;
  logic       buffer_q  = 1'b0;
  logic       started   = 1'b0;

  // The late bundle repeats the fit unit's stream of the same pass 31
  // cycles later (plan, 2.4 and 3). The fault run leaves its valid and last
  // flags free instead.
  logic [LATE_AFTER_FIT-1:0]      late_valid = '0;
  logic [LATE_AFTER_FIT-1:0]      late_first = '0;
  logic [LATE_AFTER_FIT-1:0]      late_last  = '0;
  logic [LATE_AFTER_FIT-1:0][5:0] late_f     = '0;

  // A core reset drops every pass in flight, and both streams are free
  // while it lasts (plan, 5.2)
  wire       bin0_valid = rst ? reset_bins[0] : active;
  wire       bin0_first = rst ? reset_bins[1] : active & (count == 6'd0);
  wire       bin0_last  = rst ? reset_bins[2] : active & (count == 6'd63);
  wire [5:0] bin0_f     = rst ? reset_f[5:0]  : count + 6'd32;
  wire       bin1_valid = rst ? reset_bins[3] : FREE_LATE ? late_free : late_valid[LATE_AFTER_FIT-1];
  wire       bin1_first = rst ? reset_bins[4] : late_first[LATE_AFTER_FIT-1];
  wire       bin1_last  = rst ? reset_bins[5] : FREE_LATE ? late_free : late_last[LATE_AFTER_FIT-1];
  wire [5:0] bin1_f     = rst ? reset_f[11:6] : late_f[LATE_AFTER_FIT-1];
  wire       capture    = rst ? reset_bins[6] : capture_q;
  wire       buffer     = rst ? reset_bins[7] : buffer_q;

  always @(posedge clk) begin
    started <= started | rst;
    if (rst) begin
      active     <= 1'b0;
      count      <= '0;
      late_valid <= '0;
      late_first <= '0;
      late_last  <= '0;
    end else begin
      late_valid <= {late_valid[LATE_AFTER_FIT-2:0], bin0_valid};
      late_first <= {late_first[LATE_AFTER_FIT-2:0], bin0_first};
      late_last  <= {late_last[LATE_AFTER_FIT-2:0], bin0_last};
      late_f     <= {late_f[LATE_AFTER_FIT-2:0], bin0_f};
      if (!active || count == 6'd63) begin
        active <= pass_go;
        count  <= '0;
        if (pass_go) begin
          capture_q <= pass_capture_in;
          buffer_q  <= pass_buffer_in;
        end
      end else begin
        count <= count + 6'd1;
      end
    end
  end

  // Both copies start equal, every register at zero, with the core in
  // reset. From any other start a core reset gives the same state apart
  // from SRAM contents and the read-data hold register (plan, 5.4), and
  // SRAM read data is free here.
  always @(*) if (!started) assume (rst);

  // ----------------------------------------------------------------------
  // Result capture, shared
  // ----------------------------------------------------------------------

  logic        cap_done;
  logic        cap_done_buffer;
  logic        res_rd_ack;
  logic [63:0] res_rd_data;
  logic        res_rd_req_a;
  logic [7:0]  res_rd_addr_a;
  logic        res_rd_abort_a;

  jma_result_capture u_result (
    .clk             (clk),
    .rst             (rst),
    .bin0_valid      (bin0_valid),
    .bin0_f          (bin0_f),
    .bin0_first      (bin0_first),
    .bin0_last       (bin0_last),
    .word0           (word0),
    .pass0_capture   (capture),
    .pass0_buffer    (buffer),
    .bin1_valid      (bin1_valid),
    .bin1_f          (bin1_f),
    .bin1_first      (bin1_first),
    .bin1_last       (bin1_last),
    .word1           (word1),
    .pass1_capture   (capture),
    .pass1_buffer    (buffer),
    .cap_done        (cap_done),
    .cap_done_buffer (cap_done_buffer),
    .res_rd_req      (res_rd_req_a),
    .res_rd_addr     (res_rd_addr_a),
    .res_rd_abort    (res_rd_abort_a),
    .res_rd_ack      (res_rd_ack),
    .res_rd_data     (res_rd_data)
  );

  // ----------------------------------------------------------------------
  // Registers and their mutant
  // ----------------------------------------------------------------------

  // Register accesses and the scheduler's and summary's events are free
`define REGS_PORTS(sfx) \
    .clk(clk), .rst(rst), .xreq(xreq), .xwe(xwe), .xaddr(xaddr), .xwdata(xwdata), \
    .xack(xack``sfx), .xrdata(xrdata``sfx), .thr_pdl(thr_pdl``sfx), .thr_dgd(thr_dgd``sfx), \
    .thr_disp(thr_disp``sfx), .thr_narrow(thr_narrow``sfx), .step(step``sfx), \
    .cap_select(cap_select``sfx), .cap_armed(cap_armed``sfx), .cap_take(cap_take), \
    .cap_commit(cap_commit), .cap_done(cap_done), .cap_done_buffer(cap_done_buffer), \
    .cap_done_seq(cap_done_seq), .sum_written(sum_written), .sum_alarms(sum_alarms), \
    .sum_flags(sum_flags), .res_rd_req(res_rd_req``sfx), .res_rd_addr(res_rd_addr``sfx), \
    .res_rd_ack(res_rd_ack), .res_rd_data(res_rd_data), .res_rd_abort(res_rd_abort``sfx)

  logic        xack_a,       xack_b;
  logic [31:0] xrdata_a,     xrdata_b;
  logic [15:0] thr_pdl_a,    thr_pdl_b;
  logic [15:0] thr_dgd_a,    thr_dgd_b;
  logic [31:0] thr_disp_a,   thr_disp_b;
  logic [31:0] thr_narrow_a, thr_narrow_b;
  logic [15:0] step_a,       step_b;
  logic [3:0]  cap_select_a, cap_select_b;
  logic        cap_armed_a,  cap_armed_b;
  logic        res_rd_req_b;
  logic [7:0]  res_rd_addr_b;
  logic        res_rd_abort_b;

  jma_regs     u_design (`REGS_PORTS(_a));
  jma_regs_m95 u_mutant (`REGS_PORTS(_b));

  // ----------------------------------------------------------------------
  // Every output equal
  // ----------------------------------------------------------------------

  always @(*) if (started) begin
    assert (xack_a         == xack_b);
    assert (xrdata_a       == xrdata_b);
    assert (thr_pdl_a      == thr_pdl_b);
    assert (thr_dgd_a      == thr_dgd_b);
    assert (thr_disp_a     == thr_disp_b);
    assert (thr_narrow_a   == thr_narrow_b);
    assert (step_a         == step_b);
    assert (cap_select_a   == cap_select_b);
    assert (cap_armed_a    == cap_armed_b);
    assert (res_rd_req_a   == res_rd_req_b);
    assert (res_rd_addr_a  == res_rd_addr_b);
    assert (res_rd_abort_a == res_rd_abort_b);
  end

endmodule
