// ----------------------------------------------------------------------
// jma_scan_tb.sv   Scan shift through every chain of a netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module jma_scan_tb;

  localparam int CHAINS      = 16;
  localparam int WALK_BITS   = 64;
  localparam int EXTRA_BITS  = 96;

  // ======================================================================
  // Block under test, in shift mode
  // ======================================================================

  // Resets stay inactive and the functional inputs quiet, so every flop
  // starts unknown and only the shift path can make it known
  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en   = 1'b1;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;
  logic        tap_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  pennar_jma dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tap_valid (1'b0),
    .tap_last  (1'b0),
    .tap_sc    (4'd0),
    .tap_data  (80'd0),
    .tap_ready (tap_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (1'b0),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (10'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ======================================================================
  // Settings from the netlist
  // ======================================================================

  real   period_ns  = 10.0;
  real   port_phase = 3.0;
  int    length     [CHAINS];
  bit    parity     [CHAINS];
  bit    port_clock [CHAINS];
  int    longest    = 0;
  int    failures   = 0;
  string verdict    [CHAINS];
  string detail     [CHAINS];

  function automatic bit read_settings();
    bit complete = 1'b1;
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), value))
        length[chain] = value;
      else
        complete = 1'b0;
      if ($value$plusargs($sformatf("parity%0d=%%d", chain), value))
        parity[chain] = value[0];
      else
        complete = 1'b0;
      if ($value$plusargs($sformatf("port_clock%0d=%%d", chain), value))
        port_clock[chain] = value[0];
      else
        complete = 1'b0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    return complete;
  endfunction

  // ======================================================================
  // Clocks at the shift rate
  // ======================================================================

  bit running = 1'b0;

  initial begin : core_clock
    wait (running);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // The port clock runs at the same rate, offset, so that chain 15 is
  // shifted apart from the others
  initial begin : port_clock_source
    wait (running);
    #(port_phase);
    forever begin
      #(period_ns / 2.0) reg_clk = 1'b1;
      #(period_ns / 2.0) reg_clk = 1'b0;
    end
  end

  // ======================================================================
  // Pattern
  // ======================================================================

  // Bits 1 to the chain's length are 0011 at a phase of the chain's own,
  // then a walking one, then a 32-bit LFSR seeded by the chain number
  function automatic bit pattern_bit(int chain, int index, inout logic [31:0] lfsr);
    int walk = index - length[chain];
    if (index <= length[chain])
      return 1'(((index + chain) >> 1) & 1);
    if (walk <= WALK_BITS)
      return walk == 1 + (chain * 3) % WALK_BITS;
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // ======================================================================
  // One chain
  // ======================================================================

  // Bit n is shifted in at rising edge n. After edge n the chain's output
  // holds bit n - length + 1, inverted when the parity is 1.
  task automatic shift_chain(int chain);
    int          total          = 2 * length[chain] + WALK_BITS + EXTRA_BITS;
    bit          history [$];
    logic [31:0] lfsr           = 32'h1ACE_0000 ^ (32'h9E37_79B9 * (chain + 1));
    int          seen_length    = -1;
    bit          seen_parity    = 1'b0;
    int          compared       = 0;
    int          mismatches     = 0;
    int          first_bad      = -1;
    logic        first_bad_seen = 1'b0;
    logic        out;
    bit          pass;

    history.push_back(1'b0);
    history.push_back(pattern_bit(chain, 1, lfsr));
    scan_in[chain] = history[1];

    for (int edge_count = 1; edge_count <= total; edge_count++) begin
      if (port_clock[chain]) begin
        @(posedge reg_clk);
        @(negedge reg_clk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      out = scan_out[chain];

      // Length and parity as the flush shows them
      if (seen_length < 0 && !$isunknown(out)) begin
        seen_length = edge_count;
        seen_parity = out ^ history[1];
      end

      // Every bit against the netlist's length and parity
      if (edge_count >= length[chain]) begin
        logic want = history[edge_count - length[chain] + 1] ^ parity[chain];
        compared++;
        if (out !== want) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad      = edge_count;
            first_bad_seen = out;
          end
        end
      end

      history.push_back(pattern_bit(chain, edge_count + 1, lfsr));
      scan_in[chain] = history[edge_count + 1];
    end

    pass = seen_length == length[chain] && seen_parity == parity[chain] && mismatches == 0;
    if (!pass)
      failures++;
    verdict[chain] = $sformatf("chain %2d  %s  length %4d seen %4d  parity %0d seen %0d  %5d bits compared  %0d mismatches  %s",
                               chain, port_clock[chain] ? "reg_clk" : "clk    ", length[chain], seen_length,
                               parity[chain], seen_parity, compared, mismatches, pass ? "PASS" : "FAIL");
    if (first_bad >= 0)
      detail[chain] = $sformatf("chain %2d  first mismatch after edge %0d: scan_out %b, expected %b", chain,
                                first_bad, first_bad_seen, history[first_bad - length[chain] + 1] ^ parity[chain]);
  endtask

  // ======================================================================
  // Run
  // ======================================================================

  initial begin : main
    if (!read_settings()) begin
      $display("BENCH FAIL: chain lengths, parities and clocks are missing (+lengthN +parityN +port_clockN)");
      $finish;
    end
    running = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s", verdict[chain]);
      if (detail[chain] != "")
        $display("%s", detail[chain]);
    end
    $display("scan shift: %0d chains, %0d failed, longest %0d flops", CHAINS, failures, longest);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Shifts take 2 x longest + 160 edges
  initial begin : watchdog
    wait (running);
    #((3.0 * longest + 1000.0) * period_ns);
    $display("BENCH FAIL: watchdog, shifts still running");
    $finish;
  end

endmodule
