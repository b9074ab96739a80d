// ----------------------------------------------------------------------
// ctl_models.sv   Stand-ins for the FFT, Jones and fit units
// ----------------------------------------------------------------------

// FFT stand-in: bin k of a frame is its input sample k, sign-extended,
// given in bit-reversed order at the pipe's latency
module ctl_fft_model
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

  logic signed [TAP_BITS-1:0] frame_re [4][64];
  logic signed [TAP_BITS-1:0] frame_im [4][64];
  logic [FFT_LATENCY-1:0]     first_line;
  logic [1:0]                 in_frame;
  logic [5:0]                 in_index;
  logic [1:0]                 out_frame;
  logic [6:0]                 out_count;
  int                         pending;

  function automatic logic [5:0] bitrev(logic [5:0] value);
    for (int i = 0; i < 6; i++)
      bitrev[i] = value[5 - i];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      first_line <= '0;
      in_frame   <= 2'd3;
      in_index   <= 6'd0;
      out_frame  <= 2'd0;
      out_count  <= 7'd64;
      pending    <= 0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      first_line <= {first_line[FFT_LATENCY-2:0], in_valid & in_first};
      if (in_valid) begin
        if (in_first) begin
          frame_re[in_frame + 2'd1][0] <= in_re;
          frame_im[in_frame + 2'd1][0] <= in_im;
          in_frame <= in_frame + 2'd1;
          in_index <= 6'd1;
        end else begin
          frame_re[in_frame][in_index] <= in_re;
          frame_im[in_frame][in_index] <= in_im;
          in_index <= in_index + 6'd1;
        end
      end
      pending <= pending + ((in_valid & in_first) ? 1 : 0) - ((out_valid & out_last) ? 1 : 0);

      // Output i of a frame leaves FFT_LATENCY + i cycles after its first sample
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      if (first_line[FFT_LATENCY-2]) begin
        out_valid <= 1'b1;
        out_bin   <= 6'd0;
        out_re    <= BIN_BITS'(frame_re[out_frame][0]);
        out_im    <= BIN_BITS'(frame_im[out_frame][0]);
        out_count <= 7'd1;
      end else if (out_count < 7'd64) begin
        out_valid <= 1'b1;
        out_bin   <= bitrev(out_count[5:0]);
        out_re    <= BIN_BITS'(frame_re[out_frame][bitrev(out_count[5:0])]);
        out_im    <= BIN_BITS'(frame_im[out_frame][bitrev(out_count[5:0])]);
        out_last  <= (out_count == 7'd63);
        out_count <= out_count + 7'd1;
        if (out_count == 7'd63)
          out_frame <= out_frame + 2'd1;
      end
    end
  end

  assign busy = (pending != 0) | (first_line != '0);

endmodule

// Jones stand-in: outputs are simple functions of the four bins
module ctl_jones_model
  import jma_pkg::*;
#(
  parameter int LATENCY = 40
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        in_valid,
  input  logic [5:0]                  in_bin,
  input  logic                        in_first,
  input  logic signed [BIN_BITS-1:0]  a_re,
  input  logic signed [BIN_BITS-1:0]  a_im,
  input  logic signed [BIN_BITS-1:0]  b_re,
  input  logic signed [BIN_BITS-1:0]  b_im,
  input  logic signed [BIN_BITS-1:0]  c_re,
  input  logic signed [BIN_BITS-1:0]  c_im,
  input  logic signed [BIN_BITS-1:0]  d_re,
  input  logic signed [BIN_BITS-1:0]  d_im,
  output logic                        out_valid,
  output logic [5:0]                  out_bin,
  output logic                        out_first,
  output logic                        out_last,
  output logic [15:0]                 out_pdl,
  output logic [15:0]                 out_dgd,
  output logic signed [DET_BITS-1:0]  out_det_re,
  output logic signed [DET_BITS-1:0]  out_det_im,
  output logic [LOG_BITS-1:0]         out_ld,
  output logic [FROB_BITS-1:0]        out_frob,
  output logic                        busy
);

  localparam int WORD = 3 + 6 + 16 + 16 + 2 * DET_BITS + LOG_BITS + FROB_BITS;

  logic [LATENCY-1:0][WORD-1:0] line;
  logic [WORD-1:0]              word;
  int                           pdl;
  int                           dgd;
  int                           ld;
  int                           frob;

  always_comb begin
    pdl  = (int'(a_re) + 512) * 64;
    dgd  = ((in_bin == 6'd32) | (in_bin == 6'd33)) ? 0 : (int'(b_re) + 512) * 64;
    ld   = int'(c_im) + 512;
    frob = int'(d_im) + 512;
  end

  assign word = {in_valid, in_first, in_bin == 6'd31, in_bin, 16'(pdl), 16'(dgd),
                 DET_BITS'(c_re), DET_BITS'(d_re), LOG_BITS'(ld), FROB_BITS'(frob)};

  always_ff @(posedge clk) begin
    if (rst)
      line <= '0;
    else
      line <= {line[LATENCY-2:0], word};
  end

  assign {out_valid, out_first, out_last, out_bin, out_pdl, out_dgd, out_det_re, out_det_im,
          out_ld, out_frob} = line[LATENCY-1];

  always_comb begin
    busy = in_valid;
    for (int i = 0; i < LATENCY; i++)
      busy = busy | line[i][WORD-1];
  end

endmodule

// Fit stand-in: per-bin outputs delayed, results from plain sums of the pass
module ctl_fit_model
  import jma_pkg::*;
#(
  parameter int LATENCY = 24,
  parameter int SOLVE   = 64
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          in_valid,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic [5:0]                    in_bin,
  input  logic [15:0]                   in_pdl,
  input  logic [15:0]                   in_dgd,
  input  logic [LOG_BITS-1:0]           in_ld,
  input  logic signed [DET_BITS-1:0]    in_det_re,
  input  logic signed [DET_BITS-1:0]    in_det_im,
  input  logic [FROB_BITS-1:0]          in_frob,
  input  logic [15:0]                   in_step,
  output logic                          out_valid,
  output logic                          out_first,
  output logic                          out_last,
  output logic [5:0]                    out_bin,
  output logic [15:0]                   out_pdl,
  output logic [15:0]                   out_dgd,
  output logic [PHASE_BITS-1:0]         out_phase,
  output logic [LOG_BITS-1:0]           out_ld,
  output logic signed [UNWRAP_BITS-1:0] out_unwrap,
  output logic [FROB_BITS-1:0]          out_frob,
  output logic                          fit_valid,
  output logic signed [31:0]            fit_c1,
  output logic signed [31:0]            fit_c2,
  output logic signed [31:0]            fit_n2,
  output logic [15:0]                   fit_ld_mean,
  output logic                          busy
);

  localparam int WORD = 3 + 6 + 16 + 16 + PHASE_BITS + LOG_BITS + UNWRAP_BITS + FROB_BITS;

  logic [LATENCY-1:0][WORD-1:0] line;
  logic [WORD-1:0]              word;
  logic [15:0]                  step_q;
  logic signed [31:0]           sum_ld;
  logic signed [31:0]           sum_re;
  logic signed [31:0]           sum_im;
  logic signed [31:0]           sum_frob;
  int                           solve_count;

  assign word = {in_valid, in_first, in_last, in_bin, in_pdl, in_dgd, PHASE_BITS'(in_det_re), in_ld,
                 UNWRAP_BITS'(in_det_im), in_frob};

  always_ff @(posedge clk) begin
    if (rst)
      line <= '0;
    else
      line <= {line[LATENCY-2:0], word};
  end

  assign {out_valid, out_first, out_last, out_bin, out_pdl, out_dgd, out_phase, out_ld,
          out_unwrap, out_frob} = line[LATENCY-1];

  // The step is taken with the first bin, as the fit unit must
  logic signed [31:0] next_ld;
  logic signed [31:0] next_re;
  logic signed [31:0] next_im;
  logic signed [31:0] next_frob;

  assign next_ld   = (in_first ? 32'sd0 : sum_ld) + 32'(in_ld);
  assign next_re   = (in_first ? 32'sd0 : sum_re) + 32'(in_det_re);
  assign next_im   = (in_first ? 32'sd0 : sum_im) + 32'(in_det_im);
  assign next_frob = (in_first ? 32'sd0 : sum_frob) + 32'(in_frob);

  // A solve may still run when the next pass ends, so results queue up
  logic [15:0]        queue_step [$];
  logic signed [31:0] queue_ld [$];
  logic signed [31:0] queue_re [$];
  logic signed [31:0] queue_im [$];
  logic signed [31:0] queue_frob [$];
  int                 queue_due [$];
  int                 now;

  always_ff @(posedge clk) begin
    if (rst) begin
      now       <= 0;
      fit_valid <= 1'b0;
    end else begin
      now       <= now + 1;
      fit_valid <= 1'b0;
      if (in_valid) begin
        if (in_first)
          step_q <= in_step;
        sum_ld   <= next_ld;
        sum_re   <= next_re;
        sum_im   <= next_im;
        sum_frob <= next_frob;
      end
      if (in_valid & in_last) begin
        queue_step.push_back(in_first ? in_step : step_q);
        queue_ld.push_back(next_ld);
        queue_re.push_back(next_re);
        queue_im.push_back(next_im);
        queue_frob.push_back(next_frob);
        queue_due.push_back(now + LATENCY + SOLVE - 1);
      end
      if (queue_due.size() > 0 && queue_due[0] == now) begin
        fit_valid   <= 1'b1;
        fit_c1      <= queue_ld[0] + (32'(queue_step[0]) <<< 16);
        fit_c2      <= queue_im[0] <<< 14;
        fit_n2      <= queue_re[0] <<< 14;
        fit_ld_mean <= 16'(queue_frob[0] >>> 6);
        void'(queue_step.pop_front());
        void'(queue_ld.pop_front());
        void'(queue_re.pop_front());
        void'(queue_im.pop_front());
        void'(queue_frob.pop_front());
        void'(queue_due.pop_front());
      end
    end
  end

  assign solve_count = queue_due.size();

  always_comb begin
    busy = in_valid | (solve_count != 0) | fit_valid;
    for (int i = 0; i < LATENCY; i++)
      busy = busy | line[i][WORD-1];
  end

endmodule
