// ----------------------------------------------------------------------
// sram_res_stub.sv   Result SRAM wrapper with free read data
// ----------------------------------------------------------------------

// Read data is free in every cycle, so no result word is assumed
module jma_sram_res (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  assign rdata = $anyseq;

endmodule
