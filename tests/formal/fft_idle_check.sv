// ----------------------------------------------------------------------
// fft_idle_check.sv   FFT pipe holds no work when its gate closes
// ----------------------------------------------------------------------

module fft_idle_check #(
  parameter int DRAIN_EARLY = 0
) (
  input logic       clk,
  input logic       rst,
  input logic       go,
  input logic       reset_valid,
  input logic       reset_first,
  input logic [9:0] in_re,
  input logic [9:0] in_im
);

  // ----------------------------------------------------------------------
  // Frame schedule
  // ----------------------------------------------------------------------

  // A frame is 64 samples without a gap, in_first on the first, and the
  // next frame may follow at once or after any gap (plan, 2.1 and 4.2)
  logic       started  = 1'b0;
  logic       in_frame = 1'b0;
  logic [5:0] position = 6'd0;

  // A core reset ends the frame in progress, and the samples are free
  // while it lasts (plan, 5.2)
  wire continuing  = in_frame & (position != 6'd63);
  wire frame_valid = rst ? reset_valid : continuing | go;
  wire frame_first = rst ? reset_first : ~continuing & go;

  always @(posedge clk) begin
    started <= started | rst;
    if (rst) begin
      in_frame <= 1'b0;
    end else if (frame_valid) begin
      in_frame <= 1'b1;
      position <= frame_first ? 6'd0 : position + 6'd1;
    end
  end

  // Every register starts free, with the core in reset
  always @(*) if (!started) assume (rst);

  // ----------------------------------------------------------------------
  // Pipe with its control registers brought out
  // ----------------------------------------------------------------------

  wire        out_valid;
  wire        out_last;
  wire        busy;
  wire [5:0]  out_bin;
  wire [13:0] out_re;
  wire [13:0] out_im;
  wire [32:0] stage1_start;
  wire [16:0] stage2_start;
  wire [2:0]  twiddle1_start;
  wire [8:0]  stage3_start;
  wire [4:0]  stage4_start;
  wire [2:0]  twiddle2_start;
  wire [2:0]  stage5_start;
  wire [1:0]  stage6_start;
  wire        output_valid;
  wire        output_last;
  wire [6:0]  drain;

  jma_fft_pipe u_pipe (
    .clk                  (clk),
    .rst                  (rst),
    .in_valid             (frame_valid),
    .in_first             (frame_first),
    .in_re                (in_re),
    .in_im                (in_im),
    .out_valid            (out_valid),
    .out_bin              (out_bin),
    .out_last             (out_last),
    .out_re               (out_re),
    .out_im               (out_im),
    .busy                 (busy),
    .\u_stage1.start_q    (stage1_start),
    .\u_stage2.start_q    (stage2_start),
    .\u_twiddle1.start_q  (twiddle1_start),
    .\u_stage3.start_q    (stage3_start),
    .\u_stage4.start_q    (stage4_start),
    .\u_twiddle2.start_q  (twiddle2_start),
    .\u_stage5.start_q    (stage5_start),
    .\u_stage6.start_q    (stage6_start),
    .\output_valid_q      (output_valid),
    .\output_last_q       (output_last),
    .\drain_q             (drain)
  );

  // ----------------------------------------------------------------------
  // Nothing in flight while the gate is closed
  // ----------------------------------------------------------------------

  // The gate enable is the reset ORed with busy (plan, 5.6). The fault run
  // takes the drain count as zero DRAIN_EARLY cycles before it is.
  wire gate_closed = started & ~rst & ((DRAIN_EARLY == 0) ? ~busy : ~frame_valid & (drain <= 7'(DRAIN_EARLY)));

  always @(*) if (gate_closed) begin
    assert (stage1_start   == '0);
    assert (stage2_start   == '0);
    assert (twiddle1_start == '0);
    assert (stage3_start   == '0);
    assert (stage4_start   == '0);
    assert (twiddle2_start == '0);
    assert (stage5_start   == '0);
    assert (stage6_start   == '0);
    assert (output_valid   == 1'b0);
    assert (output_last    == 1'b0);
    assert (drain          == 7'd0);
  end

endmodule
