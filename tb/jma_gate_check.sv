// ----------------------------------------------------------------------
// jma_gate_check.sv   Unit clock gates closed while the block idles
// ----------------------------------------------------------------------

module jma_gate_check #(
  // Every unit is done before its summary enters the FIFO, so the gates
  // must be closed from the cycle after the last summary beat leaves
  parameter int SETTLE_CYCLES = 1
) (
  input logic       clk,
  input logic       rst,
  input logic       tap_valid,
  input logic       tap_ready,
  input logic       tap_last,
  input logic       res_valid,
  input logic       res_ready,
  input logic       res_last,
  input logic [5:0] gate_enable
);

  localparam int    GATES = 6;
  localparam string GATE_NAMES [GATES] = '{"FFT 0", "FFT 1", "FFT 2", "FFT 3", "Jones", "fit"};

  // ----------------------------------------------------------------------
  // Snapshots in and summaries out
  // ----------------------------------------------------------------------

  // Framing follows the tap port rules, so that a long snapshot's dropped
  // beats start no snapshot of their own
  logic [4:0]  beat      = '0;
  logic        dropping  = 1'b0;
  int unsigned snapshots = 0;
  int unsigned summaries = 0;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      beat      <= '0;
      dropping  <= 1'b0;
      snapshots <= 0;
      summaries <= 0;
    end else begin
      if (tap_valid === 1'b1 && tap_ready === 1'b1) begin
        if (dropping) begin
          dropping <= (tap_last !== 1'b1);
        end else begin
          if (beat == 5'd0)
            snapshots <= snapshots + 1;
          if (tap_last === 1'b1) begin
            beat <= '0;
          end else begin
            beat     <= beat + 1'b1;
            dropping <= (beat == 5'd31);
          end
        end
      end
      if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1)
        summaries <= summaries + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Idle time
  // ----------------------------------------------------------------------

  logic        idle;
  int unsigned idle_cycles = 0;
  longint      cycle       = 0;

  assign idle = (rst === 1'b0) && (snapshots == summaries);

  always @(posedge clk) begin
    idle_cycles <= idle ? idle_cycles + 1 : 0;
    cycle       <= cycle + 1;
  end

  // ----------------------------------------------------------------------
  // Gate enables
  // ----------------------------------------------------------------------

  int unsigned judged  = 0;
  int unsigned periods = 0;
  int unsigned open_cycles [GATES] = '{default: 0};

  always @(posedge clk) begin
    if (idle && idle_cycles >= SETTLE_CYCLES) begin
      judged <= judged + 1;
      if (idle_cycles == SETTLE_CYCLES)
        periods <= periods + 1;
      for (int gate = 0; gate < GATES; gate++)
        if (gate_enable[gate] !== 1'b0) begin
          if (open_cycles[gate] == 0) begin
            $display("BENCH FAIL gate check: %s gate enable is %b at cycle %0d, %0d cycles into an idle period",
                     GATE_NAMES[gate], gate_enable[gate], cycle, idle_cycles);
            $error("%s clock gate open in an idle block", GATE_NAMES[gate]);
          end
          open_cycles[gate] <= open_cycles[gate] + 1;
        end
    end
  end

  // ----------------------------------------------------------------------
  // Verdict
  // ----------------------------------------------------------------------

  final begin
    string open_list;
    open_list = "";
    for (int gate = 0; gate < GATES; gate++)
      if (open_cycles[gate] > 0)
        open_list = {open_list, (open_list == "") ? "" : ", ",
                     $sformatf("%s in %0d", GATE_NAMES[gate], open_cycles[gate])};

    if (judged == 0)
      $display("BENCH FAIL gate check: never judged, the block was not idle for %0d cycles with every summary out",
               SETTLE_CYCLES);
    else if (open_list != "")
      $display("BENCH FAIL gate check: gates open in an idle block (%s of %0d cycles judged)", open_list, judged);
    else
      $display("gate check: pass, FFT 0 to 3, Jones and fit gates closed in %0d idle cycles (%0d idle %s)",
               judged, periods, (periods == 1) ? "period" : "periods");
  end

endmodule

// ----------------------------------------------------------------------
// Binding to the top
// ----------------------------------------------------------------------

bind pennar_jma jma_gate_check u_gate_check (
  .clk         (clk),
  .rst         (rst),
  .tap_valid   (tap_valid),
  .tap_ready   (tap_ready),
  .tap_last    (tap_last),
  .res_valid   (res_valid),
  .res_ready   (res_ready),
  .res_last    (res_last),
  .gate_enable ({u_fit_gate.enable, u_jones_gate.enable, g_fft[3].u_gate.enable,
                 g_fft[2].u_gate.enable, g_fft[1].u_gate.enable, g_fft[0].u_gate.enable})
);
