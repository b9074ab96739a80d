// ----------------------------------------------------------------------
// jma_regs.sv   Register file and core side of the port crossing
// ----------------------------------------------------------------------

module jma_regs #(
  parameter int FFT_PIPES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        xreq,
  input  logic        xwe,
  input  logic [9:0]  xaddr,
  input  logic [31:0] xwdata,
  output logic        xack,
  output logic [31:0] xrdata,
  output logic [15:0] thr_pdl,
  output logic [15:0] thr_dgd,
  output logic [31:0] thr_disp,
  output logic [31:0] thr_narrow,
  output logic [15:0] step,
  output logic [3:0]  cap_select,
  output logic        cap_armed,
  input  logic        cap_take,
  input  logic        cap_commit,
  input  logic        cap_done,
  input  logic        cap_done_buffer,
  input  logic [15:0] cap_done_seq,
  input  logic        sum_written,
  input  logic [3:0]  sum_alarms,
  input  logic [2:0]  sum_flags,
  output logic        res_rd_req,
  output logic [7:0]  res_rd_addr,
  input  logic        res_rd_ack,
  input  logic [63:0] res_rd_data,
  output logic        res_rd_abort
);

  // ----------------------------------------------------------------------
  // Register addresses
  // ----------------------------------------------------------------------

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_THR_PDL        = 10'h001;
  localparam logic [9:0] ADDR_THR_DGD        = 10'h002;
  localparam logic [9:0] ADDR_THR_DISP       = 10'h003;
  localparam logic [9:0] ADDR_THR_NARROW     = 10'h004;
  localparam logic [9:0] ADDR_STEP           = 10'h005;
  localparam logic [9:0] ADDR_CAP_CTRL       = 10'h006;
  localparam logic [9:0] ADDR_CAP_STATUS     = 10'h007;
  localparam logic [9:0] ADDR_ALARM          = 10'h008;
  localparam logic [9:0] ADDR_COUNT_ANALYZED = 10'h009;
  localparam logic [9:0] ADDR_COUNT_FLAGGED  = 10'h00A;

  localparam logic [31:0] ID_VALUE = {16'h4A4D, 8'h01, 5'd0, 3'(FFT_PIPES)};

  // ----------------------------------------------------------------------
  // Port crossing
  // ----------------------------------------------------------------------

  logic        xreq_seen;
  logic        capture;
  logic        cmd_valid;
  logic        cmd_we;
  logic [9:0]  cmd_addr;
  logic [31:0] cmd_wdata;
  logic        access;
  logic        window;
  logic        write;
  logic        read_now;
  logic        result_read;
  logic        result_done;
  logic [31:0] read_value;

  jma_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_xreq_sync (
    .clk (clk),
    .rst (rst),
    .d   (xreq),
    .q   (xreq_seen)
  );

  // xwe, xaddr and xwdata are stable from xreq rising until xack is seen,
  // so they are copied once, on the synchronized request, and the decode
  // works on the copy
  assign capture = xreq_seen & ~xack & ~cmd_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else if (capture) begin
      cmd_valid <= 1'b1;
    end else if (~xreq_seen) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cmd_we    <= xwe;
      cmd_addr  <= xaddr;
      cmd_wdata <= xwdata;
    end
  end

  assign access      = cmd_valid & xreq_seen & ~xack & ~res_rd_req;
  assign window      = cmd_addr[9];
  assign write       = access & cmd_we;
  assign read_now    = access & ~cmd_we & ~window;
  assign result_read = access & ~cmd_we & window;
  assign result_done = res_rd_req & xreq_seen & res_rd_ack;

  // A withdrawn request ends a waiting result read without an acknowledge.
  assign res_rd_abort = res_rd_req & ~xreq_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      xack        <= 1'b0;
      res_rd_req  <= 1'b0;
      res_rd_addr <= '0;
    end else begin
      if (write | read_now | result_done) begin
        xack <= 1'b1;
      end else if (~xreq_seen) begin
        xack <= 1'b0;
      end

      if (result_read) begin
        res_rd_req  <= 1'b1;
        res_rd_addr <= cmd_addr[8:1];
      end else if (result_done | res_rd_abort) begin
        res_rd_req <= 1'b0;
      end
    end
  end

  // The read data hold register has no reset, so a read that the port has
  // seen acknowledged just before a core reset still returns its data.
  always_ff @(posedge clk) begin
    if (read_now) begin
      xrdata <= read_value;
    end else if (result_done) begin
      xrdata <= cmd_addr[0] ? res_rd_data[63:32] : res_rd_data[31:0];
    end
  end

  // ----------------------------------------------------------------------
  // Write decode
  // ----------------------------------------------------------------------

  logic write_thr_pdl;
  logic write_thr_dgd;
  logic write_thr_disp;
  logic write_thr_narrow;
  logic write_step;
  logic write_cap_ctrl;
  logic write_alarm;

  assign write_thr_pdl    = write & (cmd_addr == ADDR_THR_PDL);
  assign write_thr_dgd    = write & (cmd_addr == ADDR_THR_DGD);
  assign write_thr_disp   = write & (cmd_addr == ADDR_THR_DISP);
  assign write_thr_narrow = write & (cmd_addr == ADDR_THR_NARROW);
  assign write_step       = write & (cmd_addr == ADDR_STEP);
  assign write_cap_ctrl   = write & (cmd_addr == ADDR_CAP_CTRL);
  assign write_alarm      = write & (cmd_addr == ADDR_ALARM);

  // ----------------------------------------------------------------------
  // Thresholds and unwrap step
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      thr_pdl    <= 16'h0600;
      thr_dgd    <= 16'h0400;
      thr_disp   <= 32'h0010_0000;
      thr_narrow <= 32'h0010_0000;
      step       <= 16'h8000;
    end else begin
      if (write_thr_pdl) begin
        thr_pdl <= cmd_wdata[15:0];
      end
      if (write_thr_dgd) begin
        thr_dgd <= cmd_wdata[15:0];
      end
      if (write_thr_disp) begin
        thr_disp <= cmd_wdata;
      end
      if (write_thr_narrow) begin
        thr_narrow <= cmd_wdata;
      end
      if (write_step) begin
        step <= cmd_wdata[15:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Capture control and status
  // ----------------------------------------------------------------------

  logic        cap_arm;
  logic        status_busy;
  logic        status_done;
  logic        status_buffer;
  logic [15:0] status_seq;
  logic        arm_next;
  logic        busy_next;

  // A write in the commit cycle is ordered after the commit.
  assign arm_next  = write_cap_ctrl ? cmd_wdata[8] : (cap_arm & ~cap_take);
  assign busy_next = cap_commit | (status_busy & ~cap_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_select    <= '0;
      cap_arm       <= 1'b0;
      cap_armed     <= 1'b0;
      status_busy   <= 1'b0;
      status_done   <= 1'b0;
      status_buffer <= 1'b0;
      status_seq    <= '0;
    end else begin
      if (write_cap_ctrl) begin
        cap_select <= cmd_wdata[3:0];
      end
      cap_arm     <= arm_next;
      status_busy <= busy_next;

      // The scheduler sees no arm until the capture in flight is done, so
      // result writes of two captures never run back to back.
      cap_armed <= arm_next & ~busy_next;

      // Done belongs to the latest arm, so a pending arm keeps it clear.
      status_done <= ~arm_next & (status_done | cap_done);

      if (cap_done) begin
        status_buffer <= cap_done_buffer;
        status_seq    <= cap_done_seq;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sticky alarms and counters
  // ----------------------------------------------------------------------

  logic [6:0]  alarm;
  logic [6:0]  alarm_set;
  logic [31:0] count_analyzed;
  logic [31:0] count_flagged;

  assign alarm_set = sum_written ? {sum_flags, sum_alarms} : 7'd0;

  // A new alarm wins over a clear of the same bit in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      alarm          <= '0;
      count_analyzed <= '0;
      count_flagged  <= '0;
    end else begin
      if (write_alarm) begin
        alarm <= (alarm & ~cmd_wdata[6:0]) | alarm_set;
      end else begin
        alarm <= alarm | alarm_set;
      end

      if (sum_written) begin
        count_analyzed <= count_analyzed + 32'd1;
      end
      if (|alarm_set) begin
        count_flagged <= count_flagged + 32'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read multiplexer
  // ----------------------------------------------------------------------

  always_comb begin
    case (cmd_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_THR_PDL:        read_value = {16'd0, thr_pdl};
      ADDR_THR_DGD:        read_value = {16'd0, thr_dgd};
      ADDR_THR_DISP:       read_value = thr_disp;
      ADDR_THR_NARROW:     read_value = thr_narrow;
      ADDR_STEP:           read_value = {16'd0, step};
      ADDR_CAP_CTRL:       read_value = {23'd0, cap_arm, 4'd0, cap_select};
      ADDR_CAP_STATUS:     read_value = {status_seq, 13'd0, status_busy, status_buffer, status_done};
      ADDR_ALARM:          read_value = {25'd0, alarm};
      ADDR_COUNT_ANALYZED: read_value = count_analyzed;
      ADDR_COUNT_FLAGGED:  read_value = count_flagged;
      default:             read_value = 32'd0;
    endcase
  end

endmodule
