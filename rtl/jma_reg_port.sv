// ----------------------------------------------------------------------
// jma_reg_port.sv   Register port handshake on the port clock
// ----------------------------------------------------------------------

module jma_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        xreq,
  output logic        xwe,
  output logic [9:0]  xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata
);

  logic req_q;
  logic xack_seen;
  logic start;
  logic done;

  // Core acknowledge synchronizer
  jma_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_xack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (xack),
    .q   (xack_seen)
  );

  // Host request input register
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // A new transfer waits for the core to drop the acknowledge of the last one.
  assign start = req_q & ~xreq & ~reg_ack & ~xack_seen;
  assign done  = xreq & xack_seen;

  // Internal request and host acknowledge
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      xreq    <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        xreq <= 1'b1;
      end else if (done) begin
        xreq <= 1'b0;
      end

      if (done) begin
        reg_ack <= 1'b1;
      end else if (~req_q) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Transfer held while the request is up
  always_ff @(posedge reg_clk) begin
    if (start) begin
      xwe    <= reg_we;
      xaddr  <= reg_addr;
      xwdata <= reg_wdata;
    end
  end

  // Read data from the core hold register
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= '0;
    end else if (done & ~xwe) begin
      reg_rdata <= xrdata;
    end
  end

endmodule
