// ----------------------------------------------------------------------
// jma_tap_capture.sv   Tap stream input, framing and input SRAM writes
// ----------------------------------------------------------------------

module jma_tap_capture
  import jma_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  // Tap stream
  input  logic                     tap_valid,
  input  logic                     tap_last,
  input  logic [SC_BITS-1:0]       tap_sc,
  input  logic [79:0]              tap_data,
  output logic                     tap_ready,

  // Scheduler
  input  logic                     write_open,
  input  logic [1:0]               slot_release,
  output logic [1:0]               slot_ready,
  output logic [1:0][SC_BITS-1:0]  slot_sc,
  output logic [1:0][SEQ_BITS-1:0] slot_seq,
  output logic [1:0][2:0]          slot_flags,

  // Input SRAM write port
  output logic                     write_enable,
  output logic [5:0]               write_addr,
  output logic [83:0]              write_data
);

  localparam int BEAT_BITS = 1 + SC_BITS + 80;

  // ----------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------

  logic                 pin_valid_q;
  logic                 pin_last_q;
  logic [SC_BITS-1:0]   pin_sc_q;
  logic [79:0]          pin_data_q;
  logic                 pin_ready_q;
  logic                 tap_ready_q;

  always_ff @(posedge clk) begin
    pin_valid_q <= tap_valid;
    pin_last_q  <= tap_last;
    pin_sc_q    <= tap_sc;
    pin_data_q  <= tap_data;
  end

  // Ready as the stream saw it in the cycle the pins were sampled
  always_ff @(posedge clk) begin
    if (rst)
      pin_ready_q <= 1'b0;
    else
      pin_ready_q <= tap_ready_q;
  end

  logic                 beat_arrives;
  logic [BEAT_BITS-1:0] pin_beat;

  assign beat_arrives = pin_valid_q & pin_ready_q;
  assign pin_beat     = {pin_last_q, pin_sc_q, pin_data_q};

  // ----------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------

  logic [1:0][BEAT_BITS-1:0] skid_beat_q;
  logic [1:0]                skid_count_q;
  logic                      skid_head_q;

  logic [BEAT_BITS-1:0]      head_beat;
  logic                      head_valid;
  logic                      head_last;
  logic [SC_BITS-1:0]        head_sc;
  logic [79:0]               head_data;
  logic                      drain;
  logic [1:0]                skid_count_next;
  logic                      skid_push;
  logic                      skid_pop;

  assign head_valid = (skid_count_q != 2'd0) | beat_arrives;
  assign head_beat  = (skid_count_q != 2'd0) ? skid_beat_q[skid_head_q] : pin_beat;
  assign head_last  = head_beat[BEAT_BITS-1];
  assign head_sc    = head_beat[80 +: SC_BITS];
  assign head_data  = head_beat[79:0];

  assign skid_pop  = drain & (skid_count_q != 2'd0);
  assign skid_push = beat_arrives & ~(drain & (skid_count_q == 2'd0));

  always_comb begin
    skid_count_next = skid_count_q;
    if (skid_push & ~skid_pop)
      skid_count_next = skid_count_q + 2'd1;
    else if (skid_pop & ~skid_push)
      skid_count_next = skid_count_q - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count_q <= 2'd0;
      skid_head_q  <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      if (skid_pop)
        skid_head_q <= ~skid_head_q;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push)
      skid_beat_q[skid_head_q ^ skid_count_q[0]] <= pin_beat;
  end

  // Ready may rise only if the two entries hold every beat that can still
  // arrive: one already sampled at the pins and one in the next cycle.
  always_ff @(posedge clk) begin
    if (rst)
      tap_ready_q <= 1'b0;
    else
      tap_ready_q <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~tap_ready_q);
  end

  assign tap_ready = tap_ready_q;

  // ----------------------------------------------------------------------
  // Framing
  // ----------------------------------------------------------------------

  logic                     write_slot_q;
  logic [4:0]               beat_count_q;
  logic                     dropping_q;
  logic [SEQ_BITS-1:0]      seq_count_q;
  logic                     seq_carry_q;
  logic [1:0]               slot_full_q;
  logic [1:0][SC_BITS-1:0]  slot_sc_q;
  logic [1:0][SEQ_BITS-1:0] slot_seq_q;
  logic [1:0][2:0]          slot_flags_q;

  logic                     slot_free;
  logic                     store;
  logic                     beat_first;
  logic                     beat_end;
  logic                     beat_long;
  logic                     beat_short;
  logic                     beat_id;

  assign slot_free  = ~slot_full_q[write_slot_q] | slot_release[write_slot_q];
  assign drain      = head_valid & (dropping_q | (write_open & slot_free));
  assign store      = drain & ~dropping_q;

  assign beat_first = (beat_count_q == 5'd0);
  assign beat_end   = head_last | (beat_count_q == 5'd31);
  assign beat_long  = (beat_count_q == 5'd31) & ~head_last;
  assign beat_short = head_last & (beat_count_q != 5'd31);
  assign beat_id    = ~beat_first & (head_sc != slot_sc_q[write_slot_q]);

  // The upper half of the sequence counter takes a carry registered with
  // the lower half, which keeps the increment short
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_count_q <= '0;
      seq_carry_q <= 1'b0;
    end else if (store & beat_first) begin
      seq_count_q[7:0] <= seq_count_q[7:0] + 8'd1;
      seq_carry_q      <= (seq_count_q[7:0] == 8'hFE);
      if (seq_carry_q)
        seq_count_q[SEQ_BITS-1:8] <= seq_count_q[SEQ_BITS-1:8] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= 1'b0;
      beat_count_q <= 5'd0;
      dropping_q   <= 1'b0;
    end else if (drain) begin
      if (dropping_q) begin
        if (head_last)
          dropping_q <= 1'b0;
      end else begin
        if (beat_end) begin
          write_slot_q <= ~write_slot_q;
          beat_count_q <= 5'd0;
          dropping_q   <= beat_long;
        end else begin
          beat_count_q <= beat_count_q + 5'd1;
        end
      end
    end
  end

  // Slot descriptors
  always_ff @(posedge clk) begin
    if (store) begin
      if (beat_first) begin
        slot_sc_q[write_slot_q]    <= head_sc;
        slot_seq_q[write_slot_q]   <= seq_count_q;
        slot_flags_q[write_slot_q] <= {1'b0, beat_short, 1'b0};
      end else begin
        slot_flags_q[write_slot_q] <= slot_flags_q[write_slot_q] | {beat_id, beat_short, beat_long};
      end
    end
  end

  // A slot counts as full from the cycle its last beat is written, so the
  // scheduler can start reading it in the cycle after that write.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full_q <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (store & beat_end & (write_slot_q == slot[0]))
          slot_full_q[slot] <= 1'b1;
        else if (slot_release[slot])
          slot_full_q[slot] <= 1'b0;
      end
    end
  end

  assign slot_ready = slot_full_q;
  assign slot_sc    = slot_sc_q;
  assign slot_seq   = slot_seq_q;
  assign slot_flags = slot_flags_q;

  // ----------------------------------------------------------------------
  // Input SRAM write registers
  // ----------------------------------------------------------------------

  logic        write_enable_q;
  logic [5:0]  write_addr_q;
  logic [83:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst)
      write_enable_q <= 1'b0;
    else
      write_enable_q <= store;
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_addr_q <= {write_slot_q, beat_count_q};
      for (int set = 0; set < TAP_SETS; set++)
        write_data_q[21*set +: 21] <= {beat_end, head_data[20*set +: 20]};
    end
  end

  assign write_enable = write_enable_q;
  assign write_addr   = write_addr_q;
  assign write_data   = write_data_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Checks wait for a known low reset, which the synchronizer gives only
  // after two edges from power-up

  assert property (@(posedge clk) disable iff (rst !== 1'b0) skid_count_q != 2'd3);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(skid_push & ~skid_pop & (skid_count_q == 2'd2)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) store |-> write_open);

endmodule
