// ----------------------------------------------------------------------
// jma_sram_in.sv   Input tap SRAM, 64 words of 21 bits
// ----------------------------------------------------------------------

module jma_sram_in (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [20:0] wdata,
  output logic [20:0] rdata
);

  fakeram7_64x21 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
