// ----------------------------------------------------------------------
// jma_fft_pipe.sv   64-point radix-2^2 delay-feedback FFT pipeline
// ----------------------------------------------------------------------

module jma_fft_pipe
  import jma_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       in_valid,
  input  logic                       in_first,
  input  logic signed [TAP_BITS-1:0] in_re,
  input  logic signed [TAP_BITS-1:0] in_im,
  output logic                       out_valid,
  output logic [5:0]                 out_bin,
  output logic                       out_last,
  output logic signed [BIN_BITS-1:0] out_re,
  output logic signed [BIN_BITS-1:0] out_im,
  output logic                       busy
);

  // ----------------------------------------------------------------------
  // Stage widths and latency
  // ----------------------------------------------------------------------

  localparam int STAGE1_BITS  = 11;
  localparam int STAGE2_BITS  = 12;
  localparam int STAGE3_BITS  = 13;
  localparam int STAGE4_BITS  = 14;
  localparam int STAGE5_BITS  = 14;
  localparam int STAGE6_BITS  = 14;
  localparam int TWIDDLE_LATENCY = 3;

  // Input register, six stages of delay plus register, two multipliers
  localparam int LATENCY = 1 + (32 + 1) + (16 + 1) + TWIDDLE_LATENCY + (8 + 1) + (4 + 1)
                           + TWIDDLE_LATENCY + (2 + 1) + (1 + 1);

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  // Every stage takes its start marker one cycle ahead of sample 0, and
  // in_first is one cycle ahead of the registered sample.
  logic                       start;
  logic signed [TAP_BITS-1:0] input_re_q;
  logic signed [TAP_BITS-1:0] input_im_q;

  assign start = in_valid & in_first;

  always_ff @(posedge clk) begin
    input_re_q <= in_re;
    input_im_q <= in_im;
  end

  // ----------------------------------------------------------------------
  // Stage pair 1
  // ----------------------------------------------------------------------

  logic                          stage1_start;
  logic signed [STAGE1_BITS-1:0] stage1_re;
  logic signed [STAGE1_BITS-1:0] stage1_im;
  logic                          stage2_start;
  logic signed [STAGE2_BITS-1:0] stage2_re;
  logic signed [STAGE2_BITS-1:0] stage2_im;
  logic                          twiddle1_start;
  logic signed [STAGE2_BITS-1:0] twiddle1_re;
  logic signed [STAGE2_BITS-1:0] twiddle1_im;

  jma_fft_bf2i #(
    .LOG_DEPTH (5),
    .IN_BITS   (TAP_BITS),
    .OUT_BITS  (STAGE1_BITS),
    .SCALED    (1'b0)
  ) u_stage1 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (start),
    .in_re     (input_re_q),
    .in_im     (input_im_q),
    .out_start (stage1_start),
    .out_re    (stage1_re),
    .out_im    (stage1_im)
  );

  jma_fft_bf2ii #(
    .LOG_DEPTH (4),
    .IN_BITS   (STAGE1_BITS),
    .OUT_BITS  (STAGE2_BITS),
    .SCALED    (1'b0)
  ) u_stage2 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (stage1_start),
    .in_re     (stage1_re),
    .in_im     (stage1_im),
    .out_start (stage2_start),
    .out_re    (stage2_re),
    .out_im    (stage2_im)
  );

  jma_fft_twiddle #(
    .PAIR      (0),
    .BITS      (STAGE2_BITS)
  ) u_twiddle1 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (stage2_start),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .out_start (twiddle1_start),
    .out_re    (twiddle1_re),
    .out_im    (twiddle1_im)
  );

  // ----------------------------------------------------------------------
  // Stage pair 2
  // ----------------------------------------------------------------------

  logic                          stage3_start;
  logic signed [STAGE3_BITS-1:0] stage3_re;
  logic signed [STAGE3_BITS-1:0] stage3_im;
  logic                          stage4_start;
  logic signed [STAGE4_BITS-1:0] stage4_re;
  logic signed [STAGE4_BITS-1:0] stage4_im;
  logic                          twiddle2_start;
  logic signed [STAGE4_BITS-1:0] twiddle2_re;
  logic signed [STAGE4_BITS-1:0] twiddle2_im;

  jma_fft_bf2i #(
    .LOG_DEPTH (3),
    .IN_BITS   (STAGE2_BITS),
    .OUT_BITS  (STAGE3_BITS),
    .SCALED    (1'b0)
  ) u_stage3 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (twiddle1_start),
    .in_re     (twiddle1_re),
    .in_im     (twiddle1_im),
    .out_start (stage3_start),
    .out_re    (stage3_re),
    .out_im    (stage3_im)
  );

  jma_fft_bf2ii #(
    .LOG_DEPTH (2),
    .IN_BITS   (STAGE3_BITS),
    .OUT_BITS  (STAGE4_BITS),
    .SCALED    (1'b0)
  ) u_stage4 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (stage3_start),
    .in_re     (stage3_re),
    .in_im     (stage3_im),
    .out_start (stage4_start),
    .out_re    (stage4_re),
    .out_im    (stage4_im)
  );

  jma_fft_twiddle #(
    .PAIR      (1),
    .BITS      (STAGE4_BITS)
  ) u_twiddle2 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (stage4_start),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .out_start (twiddle2_start),
    .out_re    (twiddle2_re),
    .out_im    (twiddle2_im)
  );

  // ----------------------------------------------------------------------
  // Stage pair 3, halved in both stages
  // ----------------------------------------------------------------------

  logic                          stage5_start;
  logic signed [STAGE5_BITS-1:0] stage5_re;
  logic signed [STAGE5_BITS-1:0] stage5_im;
  logic                          stage6_start;

  jma_fft_bf2i #(
    .LOG_DEPTH (1),
    .IN_BITS   (STAGE4_BITS),
    .OUT_BITS  (STAGE5_BITS),
    .SCALED    (1'b1)
  ) u_stage5 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (twiddle2_start),
    .in_re     (twiddle2_re),
    .in_im     (twiddle2_im),
    .out_start (stage5_start),
    .out_re    (stage5_re),
    .out_im    (stage5_im)
  );

  jma_fft_bf2ii #(
    .LOG_DEPTH (0),
    .IN_BITS   (STAGE5_BITS),
    .OUT_BITS  (STAGE6_BITS),
    .SCALED    (1'b1)
  ) u_stage6 (
    .clk       (clk),
    .rst       (rst),
    .in_start  (stage5_start),
    .in_re     (stage5_re),
    .in_im     (stage5_im),
    .out_start (stage6_start),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  // ----------------------------------------------------------------------
  // Output position
  // ----------------------------------------------------------------------

  logic       output_valid_q;
  logic       output_last_q;
  logic [5:0] output_position_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid_q <= 1'b0;
      output_last_q <= 1'b0;
      output_position_q <= '0;
    end else if (stage6_start) begin
      output_valid_q <= 1'b1;
      output_last_q <= 1'b0;
      output_position_q <= '0;
    end else if (output_valid_q) begin
      output_valid_q <= (output_position_q != 6'd63);
      output_last_q <= (output_position_q == 6'd62);
      output_position_q <= output_position_q + 1'b1;
    end
  end

  // Position p carries bin bitrev(p)
  assign out_valid = output_valid_q;
  assign out_last = output_last_q;
  assign out_bin = {output_position_q[0], output_position_q[1], output_position_q[2],
                    output_position_q[3], output_position_q[4], output_position_q[5]};

  // ----------------------------------------------------------------------
  // Work held
  // ----------------------------------------------------------------------

  // busy includes in_valid, because a gated clock must run in the cycle
  // that captures a sample.
  logic [6:0] drain_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_q <= '0;
    end else if (in_valid) begin
      drain_q <= 7'(LATENCY);
    end else if (drain_q != 7'd0) begin
      drain_q <= drain_q - 1'b1;
    end
  end

  assign busy = in_valid | (drain_q != 7'd0);

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // Frames are 64 samples without gaps. Stage 1 counts the position of
  // the previous sample.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   in_first |-> in_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   in_valid && !in_first |-> $past(in_valid) && u_stage1.position_q != 6'd63);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   $past(in_valid) && u_stage1.position_q != 6'd63 |-> in_valid && !in_first);

  // Stage latencies add up to the package's FFT_LATENCY. The cycle-exact
  // latency is checked by the unit testbench: a $past over 76 cycles reads
  // across a reset and fails from a random start.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   LATENCY == FFT_LATENCY);

endmodule
