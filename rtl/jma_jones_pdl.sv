// ----------------------------------------------------------------------
// jma_jones_pdl.sv   PDL and log2 |D| from determinant and norm
// ----------------------------------------------------------------------

module jma_jones_pdl (
  input  logic               clk,
  input  logic signed [29:0] det_re,
  input  logic signed [29:0] det_im,
  input  logic [29:0]        frob,
  output logic [15:0]        pdl,
  output logic [15:0]        ld,
  output logic signed [29:0] det_re_out,
  output logic signed [29:0] det_im_out,
  output logic [29:0]        frob_out
);

  localparam int ROOT_LATENCY = jma_pkg::isqrt_latency(32);
  localparam int LOG_LATENCY  = jma_pkg::LOG2_LATENCY;
  localparam int LATENCY      = jma_pkg::JONES_PDL_LATENCY;

  // Cycle in which each step's result is registered
  localparam int AT_DISC  = 5;
  localparam int AT_ROOT  = AT_DISC + ROOT_LATENCY;
  localparam int AT_S1    = AT_ROOT + 1;
  localparam int AT_LOG   = AT_S1 + LOG_LATENCY;
  localparam int AT_SCALE = AT_LOG + 3;

  localparam logic [16:0] PDL_CONSTANT = 17'd49321;

  // ----------------------------------------------------------------------
  // Passengers
  // ----------------------------------------------------------------------

  logic signed [29:0] det_re_q [LATENCY];
  logic signed [29:0] det_im_q [LATENCY];
  logic [29:0]        frob_q   [LATENCY];

  always_ff @(posedge clk) begin
    det_re_q[0] <= det_re;
    det_im_q[0] <= det_im;
    frob_q[0] <= frob;
    for (int stage = 1; stage < LATENCY; stage++) begin
      det_re_q[stage] <= det_re_q[stage-1];
      det_im_q[stage] <= det_im_q[stage-1];
      frob_q[stage] <= frob_q[stage-1];
    end
  end

  assign det_re_out = det_re_q[LATENCY-1];
  assign det_im_out = det_im_q[LATENCY-1];
  assign frob_out = frob_q[LATENCY-1];

  // ----------------------------------------------------------------------
  // Normalization by F
  // ----------------------------------------------------------------------

  logic [4:0] frob_length;
  logic [3:0] exponent_q;

  jma_bitlen #(
    .BITS (30)
  ) u_frob_length (
    .value  (frob),
    .length (frob_length)
  );

  always_ff @(posedge clk) begin
    exponent_q <= (frob_length > 5'd16) ? 4'(frob_length - 5'd16) : 4'd0;
  end

  logic [15:0]        frob_norm_q;
  logic signed [16:0] det_re_norm_q;
  logic signed [16:0] det_im_norm_q;

  always_ff @(posedge clk) begin
    frob_norm_q <= 16'(frob_q[0] >> exponent_q);
    det_re_norm_q <= 17'(det_re_q[0] >>> exponent_q);
    det_im_norm_q <= 17'(det_im_q[0] >>> exponent_q);
  end

  // ----------------------------------------------------------------------
  // Q = |D|^2 and F^2, in cycle 4
  // ----------------------------------------------------------------------

  logic signed [32:0] det_square;
  logic signed [32:0] frob_square;

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (17),
    .B_BITS (17),
    .NEGATE (2'b00),
    .P_BITS (33)
  ) u_det_square (
    .clk    (clk),
    .enable (1'b1),
    .a      ({det_im_norm_q, det_re_norm_q}),
    .b      ({det_im_norm_q, det_re_norm_q}),
    .p      (det_square)
  );

  jma_booth_mult #(
    .TERMS  (1),
    .A_BITS (17),
    .B_BITS (17),
    .NEGATE (1'b0),
    .P_BITS (33)
  ) u_frob_square (
    .clk    (clk),
    .enable (1'b1),
    .a      ({1'b0, frob_norm_q}),
    .b      ({1'b0, frob_norm_q}),
    .p      (frob_square)
  );

  // ----------------------------------------------------------------------
  // Discriminant F^2 - 4Q, negative taken as 0
  // ----------------------------------------------------------------------

  logic signed [35:0] difference;
  logic [31:0]        disc_q;
  logic               q_zero_q;

  assign difference = 36'(frob_square) - (36'(det_square) <<< 2);

  always_ff @(posedge clk) begin
    disc_q <= (difference < 36'sd0) ? 32'd0 : 32'(difference);
    q_zero_q <= (det_square == '0);
  end

  // ----------------------------------------------------------------------
  // Square root and s1^2 = F + root
  // ----------------------------------------------------------------------

  logic [15:0] root;

  jma_isqrt #(
    .IN_BITS (32)
  ) u_root (
    .clk   (clk),
    .value (disc_q),
    .root  (root)
  );

  // F, exponent and zero flag wait for the root and the logarithms
  logic [15:0] frob_norm_wait_q [ROOT_LATENCY+3];
  logic [3:0]  exponent_wait_q  [AT_LOG-1];
  logic        q_zero_wait_q    [AT_SCALE-AT_DISC];

  always_ff @(posedge clk) begin
    frob_norm_wait_q[0] <= frob_norm_q;
    for (int stage = 1; stage < ROOT_LATENCY + 3; stage++) begin
      frob_norm_wait_q[stage] <= frob_norm_wait_q[stage-1];
    end
    exponent_wait_q[0] <= exponent_q;
    for (int stage = 1; stage < AT_LOG - 1; stage++) begin
      exponent_wait_q[stage] <= exponent_wait_q[stage-1];
    end
    q_zero_wait_q[0] <= q_zero_q;
    for (int stage = 1; stage < AT_SCALE - AT_DISC; stage++) begin
      q_zero_wait_q[stage] <= q_zero_wait_q[stage-1];
    end
  end

  logic [16:0] s1_q;

  always_ff @(posedge clk) begin
    s1_q <= 17'(frob_norm_wait_q[ROOT_LATENCY+2]) + 17'(root);
  end

  // ----------------------------------------------------------------------
  // Logarithms
  // ----------------------------------------------------------------------

  logic [14:0] log_s1;
  logic [14:0] log_q;

  jma_log2 #(
    .IN_BITS (17)
  ) u_log_s1 (
    .clk   (clk),
    .value (s1_q),
    .log   (log_s1)
  );

  // log2 Q is ready in cycle 7 and waits for log2 s1^2
  jma_log2 #(
    .IN_BITS (32)
  ) u_log_q (
    .clk   (clk),
    .value (det_square[31:0]),
    .log   (log_q)
  );

  logic [14:0] log_q_wait_q [AT_LOG-4-LOG_LATENCY];

  always_ff @(posedge clk) begin
    log_q_wait_q[0] <= log_q;
    for (int stage = 1; stage < AT_LOG - 4 - LOG_LATENCY; stage++) begin
      log_q_wait_q[stage] <= log_q_wait_q[stage-1];
    end
  end

  // ----------------------------------------------------------------------
  // PDL in log2 units, 2 log2 s1^2 - 2048 - log2 Q, and ld
  // ----------------------------------------------------------------------

  logic signed [17:0] log_ratio;
  logic [15:0]        ratio_q;
  logic [15:0]        ld_q;
  logic [15:0]        ld_d [2];
  logic [16:0]        ld_sum;

  assign log_ratio = (18'(log_s1) <<< 1) - 18'sd2048 - 18'(log_q_wait_q[AT_LOG-5-LOG_LATENCY]);
  assign ld_sum = 17'(log_q_wait_q[AT_LOG-5-LOG_LATENCY]) + {2'b00, exponent_wait_q[AT_LOG-2], 11'd0} + 17'd1;

  always_ff @(posedge clk) begin
    ratio_q <= (log_ratio > 18'sd0) ? 16'(log_ratio) : 16'd0;
    ld_q <= 16'(ld_sum >> 1);
    ld_d[0] <= ld_q;
    ld_d[1] <= ld_d[0];
  end

  // ----------------------------------------------------------------------
  // Scale to 1/256 dB and round
  // ----------------------------------------------------------------------

  // The model's limit at 0xFFFF never acts: log2 s1^2 is at most 17402,
  // so the ratio is at most 32756 and the scaled PDL at most 24651.
  logic signed [31:0] scaled;
  logic [15:0]        pdl_q;
  logic [15:0]        ld_out_q;

  jma_booth_mult #(
    .TERMS  (1),
    .A_BITS (17),
    .B_BITS (17),
    .NEGATE (1'b0),
    .P_BITS (32)
  ) u_scale (
    .clk    (clk),
    .enable (1'b1),
    .a      ({1'b0, ratio_q}),
    .b      (PDL_CONSTANT),
    .p      (scaled)
  );

  always_ff @(posedge clk) begin
    if (q_zero_wait_q[AT_SCALE-AT_DISC-1]) begin
      pdl_q <= 16'hFFFF;
      ld_out_q <= 16'd0;
    end else begin
      pdl_q <= 16'((scaled + 32'sd32768) >>> 16);
      ld_out_q <= ld_d[1];
    end
  end

  assign pdl = pdl_q;
  assign ld = ld_out_q;

endmodule
