// ----------------------------------------------------------------------
// jma_reset_sync.sv   Reset synchronizer, active-low pin to active-high
// ----------------------------------------------------------------------

module jma_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic meta_q;
  logic sync_q;

  // The pin is sampled like data, so the reset both asserts and releases
  // on clock edges and every register behind it resets synchronously.
  always_ff @(posedge clk) begin
    meta_q <= ~arst_n;
    sync_q <= meta_q;
  end

  assign rst = sync_q;

endmodule
