// ----------------------------------------------------------------------
// jma_jones_pdl.sv   PDL and log2 |D| from determinant and norm
// ----------------------------------------------------------------------

module jma_jones_pdl #(
  parameter int EARLY_LATENCY = 5,
  parameter int LATE_LATENCY  = 40
) (
  input  logic               clk,
  input  logic signed [21:0] det_re,
  input  logic signed [21:0] det_im,
  input  logic [20:0]        norm_upper,
  input  logic [20:0]        norm_lower,
  input  logic [2:0]         exponent,
  output logic signed [21:0] det_re_out,
  output logic signed [21:0] det_im_out,
  output logic [15:0]        ld,
  output logic [15:0]        pdl
);

  // The exponent comes with the mantissas, this many cycles before D and F
  localparam int EXPONENT_LEAD = jma_pkg::JONES_DET_LATENCY;
  localparam int ROOT_LATENCY  = jma_pkg::isqrt_latency(28);
  localparam int LOG_LATENCY   = jma_pkg::LOG2_LATENCY;

  // Cycle in which each result is registered, D and F in cycle 0
  localparam int AT_NORM  = 1;
  localparam int AT_PRODUCT = AT_NORM + 2;
  localparam int AT_DISC  = AT_PRODUCT + 1;
  localparam int AT_LD    = AT_DISC + LOG_LATENCY;
  localparam int AT_ROOT  = AT_DISC + ROOT_LATENCY;
  localparam int AT_RATIO = AT_ROOT + LOG_LATENCY + 1;
  localparam int AT_SCALE = AT_RATIO + 2;

  localparam logic [16:0] PDL_CONSTANT = 17'd49321;

  // ----------------------------------------------------------------------
  // Determinant to the early bundle
  // ----------------------------------------------------------------------

  jma_jones_delay #(
    .WIDTH (44),
    .DEPTH (EARLY_LATENCY)
  ) u_det_delay (
    .clk (clk),
    .in  ({det_im, det_re}),
    .out ({det_im_out, det_re_out})
  );

  // ----------------------------------------------------------------------
  // Normalization by F to 14 bits, cycle 1
  // ----------------------------------------------------------------------

  logic [21:0]        frob;
  logic [4:0]         frob_length;
  logic [3:0]         shift;
  logic [13:0]        frob_norm_q;
  logic signed [14:0] det_re_norm_q;
  logic signed [14:0] det_im_norm_q;
  logic [3:0]         shift_q;

  assign frob = 22'(norm_upper) + 22'(norm_lower);

  jma_bitlen #(
    .BITS (22)
  ) u_frob_length (
    .value  (frob),
    .length (frob_length)
  );

  assign shift = (frob_length > 5'd14) ? 4'(frob_length - 5'd14) : 4'd0;

  always_ff @(posedge clk) begin
    frob_norm_q <= 14'(frob >> shift);
    det_re_norm_q <= 15'(det_re >>> shift);
    det_im_norm_q <= 15'(det_im >>> shift);
    shift_q <= shift;
  end

  // ----------------------------------------------------------------------
  // Q = |D|^2 and F^2, cycles 2 and 3
  // ----------------------------------------------------------------------

  logic signed [27:0] det_square;
  logic signed [27:0] frob_square;

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (15),
    .B_BITS (15),
    .NEGATE (2'b00),
    .P_BITS (28)
  ) u_det_square (
    .clk    (clk),
    .enable (1'b1),
    .a      ({det_im_norm_q, det_re_norm_q}),
    .b      ({det_im_norm_q, det_re_norm_q}),
    .p      (det_square)
  );

  jma_booth_mult #(
    .TERMS  (1),
    .A_BITS (15),
    .B_BITS (15),
    .NEGATE (1'b0),
    .P_BITS (28)
  ) u_frob_square (
    .clk    (clk),
    .enable (1'b1),
    .a      ({1'b0, frob_norm_q}),
    .b      ({1'b0, frob_norm_q}),
    .p      (frob_square)
  );

  // Q = 0 exactly where both shifted parts are 0
  logic q_zero_q;

  always_ff @(posedge clk) begin
    q_zero_q <= (det_re_norm_q == '0) && (det_im_norm_q == '0);
  end

  // log2 |D| adds 2 (e + 2x) to the integer part of log2 Q
  logic [2:0] exponent_d;
  logic [5:0] ld_offset_q;

  jma_jones_delay #(
    .WIDTH (3),
    .DEPTH (EXPONENT_LEAD + AT_NORM)
  ) u_exponent_delay (
    .clk (clk),
    .in  (exponent),
    .out (exponent_d)
  );

  always_ff @(posedge clk) begin
    ld_offset_q <= {1'b0, shift_q, 1'b0} + {1'b0, exponent_d, 2'b00};
  end

  // ----------------------------------------------------------------------
  // Discriminant F^2 - 4Q, negative taken as 0, and log2 Q, cycle 4
  // ----------------------------------------------------------------------

  logic signed [30:0] difference;
  logic [27:0]        disc_q;
  logic [14:0]        log_q;
  logic [5:0]         ld_offset_d;
  logic               ld_zero_d;

  assign difference = 31'($unsigned(frob_square)) - (31'($unsigned(det_square)) <<< 2);

  always_ff @(posedge clk) begin
    disc_q <= difference[30] ? 28'd0 : difference[27:0];
  end

  jma_log2 #(
    .IN_BITS (28)
  ) u_log_q (
    .clk   (clk),
    .value ($unsigned(det_square)),
    .log   (log_q)
  );

  jma_jones_delay #(
    .WIDTH (7),
    .DEPTH (AT_LD - 1 - (AT_NORM + 1))
  ) u_ld_delay (
    .clk (clk),
    .in  ({q_zero_q, ld_offset_q}),
    .out ({ld_zero_d, ld_offset_d})
  );

  // ----------------------------------------------------------------------
  // log2 |D| in Q.10, cycle 5
  // ----------------------------------------------------------------------

  // (log2 Q + 2048 (e + 2x) + 1) >> 1. The table's fractions are at most
  // 1018, so the +1 never carries into the integer part.
  logic [15:0] ld_q;
  logic [9:0]  fraction_rounded;

  assign fraction_rounded = log_q[9:0] + 10'd1;

  always_ff @(posedge clk) begin
    if (ld_zero_d) begin
      ld_q <= '0;
    end else begin
      ld_q <= {1'b0, 6'(log_q[14:10] + ld_offset_d), fraction_rounded[9:1]};
    end
  end

  assign ld = ld_q;

  // ----------------------------------------------------------------------
  // Square root and log2 s1^2 = log2 (F + root)
  // ----------------------------------------------------------------------

  logic [13:0] root;

  jma_isqrt #(
    .IN_BITS (28)
  ) u_root (
    .clk   (clk),
    .value (disc_q),
    .root  (root)
  );

  // F waits for the root, log2 Q and the zero flag for log2 s1^2
  logic [13:0] frob_norm_d;
  logic [14:0] log_q_d;
  logic        q_zero_d;

  jma_jones_delay #(
    .WIDTH (14),
    .DEPTH (AT_ROOT - AT_NORM)
  ) u_frob_delay (
    .clk (clk),
    .in  (frob_norm_q),
    .out (frob_norm_d)
  );

  jma_jones_delay #(
    .WIDTH (15),
    .DEPTH (AT_RATIO - 1 - AT_DISC)
  ) u_log_delay (
    .clk (clk),
    .in  (log_q),
    .out (log_q_d)
  );

  jma_jones_delay #(
    .WIDTH (1),
    .DEPTH (AT_SCALE - (AT_NORM + 1))
  ) u_zero_delay (
    .clk (clk),
    .in  (q_zero_q),
    .out (q_zero_d)
  );

  logic [13:0] log_s1;

  jma_log2 #(
    .IN_BITS (15)
  ) u_log_s1 (
    .clk   (clk),
    .value (15'(frob_norm_d) + 15'(root)),
    .log   (log_s1)
  );

  // ----------------------------------------------------------------------
  // PDL in log2 units, 2 log2 s1^2 - 2048 - log2 Q, taken as 0 below 0
  // ----------------------------------------------------------------------

  logic signed [16:0] log_ratio;
  logic [14:0]        ratio_q;

  assign log_ratio = $signed({2'b00, log_s1, 1'b0}) - 17'sd2048 - $signed({2'b00, log_q_d});

  always_ff @(posedge clk) begin
    ratio_q <= log_ratio[16] ? 15'd0 : log_ratio[14:0];
  end

  // ----------------------------------------------------------------------
  // Scale to 1/256 dB, rounded half up
  // ----------------------------------------------------------------------

  // The rounding rides as a second product, 2^14 x 2, so that no adder
  // follows the multiplier. The ratio is at most 28670, so the scaled PDL
  // is at most 21576 and the model's limit at 0xFFFF never acts.
  logic signed [31:0] scaled;

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (16),
    .B_BITS (17),
    .NEGATE (2'b00),
    .P_BITS (32)
  ) u_scale (
    .clk    (clk),
    .enable (1'b1),
    .a      ({16'd16384, 1'b0, ratio_q}),
    .b      ({17'd2, PDL_CONSTANT}),
    .p      (scaled)
  );

  // PDL waits for the DGD of its bin
  jma_jones_delay #(
    .WIDTH (16),
    .DEPTH (LATE_LATENCY - AT_SCALE)
  ) u_pdl_delay (
    .clk (clk),
    .in  (q_zero_d ? 16'hFFFF : {1'b0, scaled[30:16]}),
    .out (pdl)
  );

endmodule
