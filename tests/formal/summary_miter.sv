// ----------------------------------------------------------------------
// summary_miter.sv   Summary start of jma_summary against mutants 99, 110
// ----------------------------------------------------------------------

module summary_miter #(
  parameter int FIT_AFTER_LAST = 18,
  parameter bit FREE_FIT       = 1'b0
) (
  input logic        clk,
  input logic        rst,
  input logic        pass_go,
  input logic [15:0] bin_pdl,
  input logic [15:0] bin_dgd,
  input logic [31:0] fit_c1,
  input logic [31:0] fit_c2,
  input logic [31:0] fit_n2,
  input logic [15:0] fit_ld_mean,
  input logic [3:0]  desc_sc,
  input logic [15:0] desc_seq,
  input logic [2:0]  desc_flags,
  input logic        desc_captured,
  input logic [15:0] desc_thr_pdl,
  input logic [15:0] desc_thr_dgd,
  input logic [31:0] desc_thr_disp,
  input logic [31:0] desc_thr_narrow,
  input logic        res_ready,
  input logic        fit_free,
  input logic        reset_bin_valid,
  input logic        reset_bin_first,
  input logic        reset_bin_last,
  input logic [5:0]  reset_bin_f
);

  // ----------------------------------------------------------------------
  // Pass schedule
  // ----------------------------------------------------------------------

  // A pass gives 64 late bins, f = -32 to 31 at address f mod 64, one per
  // cycle, and the next pass may start in the cycle after its last bin
  // (plan, 2.1 and 2.4)
  logic       active  = 1'b0;
  logic [5:0] count   = '0;
  logic       started = 1'b0;

  // The fit result of a pass comes 18 cycles after its last late bin
  // (plan, 2.4). The fault run leaves it free in every cycle instead.
  logic [FIT_AFTER_LAST-1:0] fit_line = '0;

  // A core reset of at least the minimum length empties the Jones and fit
  // pipelines, so no pass survives it, and both streams are free while it
  // lasts (plan, 5.2 and 5.5)
  wire       bin_valid = rst ? reset_bin_valid : active;
  wire       bin_first = rst ? reset_bin_first : active & (count == 6'd0);
  wire       bin_last  = rst ? reset_bin_last  : active & (count == 6'd63);
  wire [5:0] bin_f     = rst ? reset_bin_f     : count + 6'd32;
  wire       fit_valid = (FREE_FIT | rst) ? fit_free : fit_line[FIT_AFTER_LAST-1];

  always @(posedge clk) begin
    started <= started | rst;
    if (rst) begin
      active   <= 1'b0;
      count    <= '0;
      fit_line <= '0;
    end else begin
      fit_line <= {fit_line[FIT_AFTER_LAST-2:0], bin_valid & bin_last};
      if (!active || count == 6'd63) begin
        active <= pass_go;
        count  <= '0;
      end else begin
        count <= count + 6'd1;
      end
    end
  end

  // Both copies start equal, every register at zero, with the core in
  // reset. From any other start a core reset gives the same state apart
  // from SRAM contents and the read-data hold register (plan, 5.4).
  always @(*) if (!started) assume (rst);

  // ----------------------------------------------------------------------
  // Summary and its mutant
  // ----------------------------------------------------------------------

`define SUMMARY_PORTS(sfx) \
    .clk(clk), .rst(rst), .bin_valid(bin_valid), .bin_first(bin_first), .bin_last(bin_last), \
    .bin_f(bin_f), .bin_pdl(bin_pdl), .bin_dgd(bin_dgd), .fit_valid(fit_valid), .fit_c1(fit_c1), \
    .fit_c2(fit_c2), .fit_n2(fit_n2), .fit_ld_mean(fit_ld_mean), .desc_sc(desc_sc), .desc_seq(desc_seq), \
    .desc_flags(desc_flags), .desc_captured(desc_captured), .desc_thr_pdl(desc_thr_pdl), \
    .desc_thr_dgd(desc_thr_dgd), .desc_thr_disp(desc_thr_disp), .desc_thr_narrow(desc_thr_narrow), \
    .desc_release(desc_release``sfx), .credit_return(credit_return``sfx), .res_valid(res_valid``sfx), \
    .res_last(res_last``sfx), .res_data(res_data``sfx), .res_ready(res_ready), \
    .sum_written(sum_written``sfx), .sum_alarms(sum_alarms``sfx), .sum_flags(sum_flags``sfx), \
    .summary_start(summary_start``sfx)

  logic        desc_release_a,  desc_release_b;
  logic        credit_return_a, credit_return_b;
  logic        res_valid_a,     res_valid_b;
  logic        res_last_a,      res_last_b;
  logic [63:0] res_data_a,      res_data_b;
  logic        sum_written_a,   sum_written_b;
  logic [3:0]  sum_alarms_a,    sum_alarms_b;
  logic [2:0]  sum_flags_a,     sum_flags_b;
  logic        summary_start_a, summary_start_b;

  // summary_start is an internal net that the script brings out as a port
  jma_summary u_design (`SUMMARY_PORTS(_a));
  `MUTANT     u_mutant (`SUMMARY_PORTS(_b));

  // ----------------------------------------------------------------------
  // Summary start equal outside reset
  // ----------------------------------------------------------------------

  // The mutants change only stats_ready_q, and the script checks that it
  // reaches no other register or port except through summary_start. An
  // equal summary_start outside reset therefore keeps every output equal,
  // and what summary_start loads during a reset is loaded again before the
  // next summary is pushed.
  always @(*) if (started && !rst) assert (summary_start_a == summary_start_b);

endmodule
