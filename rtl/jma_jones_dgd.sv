// ----------------------------------------------------------------------
// jma_jones_dgd.sv   DGD of an adjacent bin pair
// ----------------------------------------------------------------------

module jma_jones_dgd (
  input  logic              clk,
  input  logic signed [9:0] a_re,
  input  logic signed [9:0] a_im,
  input  logic signed [9:0] b_re,
  input  logic signed [9:0] b_im,
  input  logic signed [9:0] c_re,
  input  logic signed [9:0] c_im,
  input  logic signed [9:0] d_re,
  input  logic signed [9:0] d_im,
  input  logic              pair,
  output logic [15:0]       dgd
);

  localparam int VECTOR_LATENCY = jma_pkg::CORDIC_VECTOR_LATENCY;
  localparam int ROOT_LATENCY   = jma_pkg::isqrt_latency(28);
  localparam int ROTATE_LATENCY = jma_pkg::CORDIC_ROTATE_LATENCY;

  // Cycle in which each result is registered, bin f in cycle 0
  localparam int AT_PRODUCT = 2;
  localparam int AT_TRACE   = AT_PRODUCT + 1;
  localparam int AT_SPLIT   = AT_TRACE + 1;
  localparam int AT_DISC    = AT_SPLIT + 2;
  localparam int AT_NORM    = AT_DISC + 1;
  localparam int AT_VECTOR  = AT_NORM + VECTOR_LATENCY;
  localparam int AT_ROOT    = AT_VECTOR + ROOT_LATENCY;
  localparam int AT_GAIN    = AT_ROOT + 2;
  localparam int AT_S       = AT_GAIN + ROTATE_LATENCY;
  localparam int AT_SHIFT   = AT_S + 1;
  localparam int AT_SUM     = AT_SHIFT + 1;
  localparam int AT_XY      = AT_SUM + 2;
  localparam int AT_XY_NORM = AT_XY + 1;

  localparam logic [15:0] SQRT_GAIN_CONSTANT = 16'd31012;

  // Bit length of |v| without a negation: ~v has the length of -v except
  // where v = -2^k, and that case gets one more one below.
  function automatic logic [31:0] magnitude_code(input logic signed [31:0] value);
    logic [31:0] ones;
    logic        run;
    ones = value ^ {32{value[31]}};
    run = value[31] & ~|(ones[31:1] & ~ones[30:0]);
    return ones | ({ones[30:0], 1'b1} & {32{run}});
  endfunction

  // ----------------------------------------------------------------------
  // Bin f-1
  // ----------------------------------------------------------------------

  // Bins of a pass come without gaps, so the bin before is always the one
  // of the cycle before. It is held complemented, as bin f is, so that the
  // QN outputs drive the Booth rows.
  logic [9:0] prev_a_re_n_q;
  logic [9:0] prev_a_im_n_q;
  logic [9:0] prev_b_re_n_q;
  logic [9:0] prev_b_im_n_q;
  logic [9:0] prev_c_re_n_q;
  logic [9:0] prev_c_im_n_q;
  logic [9:0] prev_d_re_n_q;
  logic [9:0] prev_d_im_n_q;

  always_ff @(posedge clk) begin
    prev_a_re_n_q <= ~a_re;
    prev_a_im_n_q <= ~a_im;
    prev_b_re_n_q <= ~b_re;
    prev_b_im_n_q <= ~b_im;
    prev_c_re_n_q <= ~c_re;
    prev_c_im_n_q <= ~c_im;
    prev_d_re_n_q <= ~d_re;
    prev_d_im_n_q <= ~d_im;
  end

  logic signed [9:0] prev_a_re_q;
  logic signed [9:0] prev_a_im_q;
  logic signed [9:0] prev_b_re_q;
  logic signed [9:0] prev_b_im_q;
  logic signed [9:0] prev_c_re_q;
  logic signed [9:0] prev_c_im_q;
  logic signed [9:0] prev_d_re_q;
  logic signed [9:0] prev_d_im_q;

  assign prev_a_re_q = ~prev_a_re_n_q;
  assign prev_a_im_q = ~prev_a_im_n_q;
  assign prev_b_re_q = ~prev_b_re_n_q;
  assign prev_b_im_q = ~prev_b_im_n_q;
  assign prev_c_re_q = ~prev_c_re_n_q;
  assign prev_c_im_q = ~prev_c_im_n_q;
  assign prev_d_re_q = ~prev_d_re_n_q;
  assign prev_d_im_q = ~prev_d_im_n_q;

  // ----------------------------------------------------------------------
  // J(f) adj J(f-1), cycles 1 and 2
  // ----------------------------------------------------------------------

  // u = a d' - b c' and w = d a' - c b', primes marking bin f-1, give
  // t = u + w and h = u - w; m12 = b a' - a b' and m21 = c d' - d c'.
  // Bin f is the recoded operand of u and w and the multiplicand of m12
  // and m21, so every flop is a multiplicand of two products.
  logic signed [21:0] u_re;
  logic signed [21:0] u_im;
  logic signed [21:0] w_re;
  logic signed [21:0] w_im;
  logic signed [21:0] upper_re;
  logic signed [21:0] upper_im;
  logic signed [21:0] lower_re;
  logic signed [21:0] lower_im;

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b0110),
    .P_BITS (22)
  ) u_u_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({prev_c_im_q, prev_c_re_q, prev_d_im_q, prev_d_re_q}),
    .b      ({b_im, b_re, a_im, a_re}),
    .p      (u_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b1100),
    .P_BITS (22)
  ) u_u_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({prev_c_re_q, prev_c_im_q, prev_d_re_q, prev_d_im_q}),
    .b      ({b_im, b_re, a_im, a_re}),
    .p      (u_im)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b0110),
    .P_BITS (22)
  ) u_w_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({prev_b_im_q, prev_b_re_q, prev_a_im_q, prev_a_re_q}),
    .b      ({c_im, c_re, d_im, d_re}),
    .p      (w_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b1100),
    .P_BITS (22)
  ) u_w_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({prev_b_re_q, prev_b_im_q, prev_a_re_q, prev_a_im_q}),
    .b      ({c_im, c_re, d_im, d_re}),
    .p      (w_im)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b0110),
    .P_BITS (22)
  ) u_upper_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({a_im, a_re, b_im, b_re}),
    .b      ({prev_b_im_q, prev_b_re_q, prev_a_im_q, prev_a_re_q}),
    .p      (upper_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b1100),
    .P_BITS (22)
  ) u_upper_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({a_im, a_re, b_im, b_re}),
    .b      ({prev_b_re_q, prev_b_im_q, prev_a_re_q, prev_a_im_q}),
    .p      (upper_im)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b0110),
    .P_BITS (22)
  ) u_lower_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({d_im, d_re, c_im, c_re}),
    .b      ({prev_c_im_q, prev_c_re_q, prev_d_im_q, prev_d_re_q}),
    .p      (lower_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (10),
    .B_BITS (10),
    .NEGATE (4'b1100),
    .P_BITS (22)
  ) u_lower_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({d_im, d_re, c_im, c_re}),
    .b      ({prev_c_re_q, prev_c_im_q, prev_d_re_q, prev_d_im_q}),
    .p      (lower_im)
  );

  // ----------------------------------------------------------------------
  // t = u + w and h = u - w, cycle 3
  // ----------------------------------------------------------------------

  // The sums take a cycle of their own, since a sum, its length and the
  // shift by it miss the clock together. Their length codes come with them
  // (that of h from bit 11 up only), and m12 and m21 wait beside them with
  // their part of g.
  logic signed [22:0] t_re;
  logic signed [22:0] t_im;
  logic signed [22:0] h_re;
  logic signed [22:0] h_im;
  logic [31:0]        h_code;
  logic [31:0]        trace_code;
  logic [31:0]        upper_lower_code;
  logic [3:0]         upper_lower_shift;
  logic [11:0]        h_code_q;
  logic [22:0]        trace_code_q;
  logic signed [22:0] t_re_q;
  logic signed [22:0] t_im_q;
  logic signed [22:0] h_re_q;
  logic signed [22:0] h_im_q;
  logic signed [21:0] upper_re_q;
  logic signed [21:0] upper_im_q;
  logic signed [21:0] lower_re_q;
  logic signed [21:0] lower_im_q;
  logic [3:0]         upper_lower_shift_q;

  assign t_re = 23'(u_re) + 23'(w_re);
  assign t_im = 23'(u_im) + 23'(w_im);
  assign h_re = 23'(u_re) - 23'(w_re);
  assign h_im = 23'(u_im) - 23'(w_im);
  assign h_code = magnitude_code(32'(h_re)) | magnitude_code(32'(h_im));
  assign trace_code = magnitude_code(32'(t_re)) | magnitude_code(32'(t_im));
  assign upper_lower_code = magnitude_code(32'(upper_re)) | magnitude_code(32'(upper_im))
                          | magnitude_code(32'(lower_re)) | magnitude_code(32'(lower_im));

  // max(0, length - 11) is the length of the code above bit 10
  jma_bitlen #(
    .BITS (12)
  ) u_upper_lower_length (
    .value  (upper_lower_code[22:11]),
    .length (upper_lower_shift)
  );

  always_ff @(posedge clk) begin
    t_re_q <= t_re;
    t_im_q <= t_im;
    h_re_q <= h_re;
    h_im_q <= h_im;
    h_code_q <= h_code[22:11];
    trace_code_q <= trace_code[22:0];
    upper_re_q <= upper_re;
    upper_im_q <= upper_im;
    lower_re_q <= lower_re;
    lower_im_q <= lower_im;
    upper_lower_shift_q <= upper_lower_shift;
  end

  // ----------------------------------------------------------------------
  // Split terms to 12 bits by g, trace to 15 bits, cycle 4
  // ----------------------------------------------------------------------

  logic [3:0]  h_shift;
  logic [3:0]  split_shift;
  logic [4:0]  trace_length;
  logic [3:0]  trace_shift;

  jma_bitlen #(
    .BITS (12)
  ) u_h_length (
    .value  (h_code_q),
    .length (h_shift)
  );

  jma_bitlen #(
    .BITS (23)
  ) u_trace_length (
    .value  (trace_code_q),
    .length (trace_length)
  );

  assign split_shift = (h_shift > upper_lower_shift_q) ? h_shift : upper_lower_shift_q;
  assign trace_shift = (trace_length > 5'd14) ? 4'(trace_length - 5'd14) : 4'd0;

  logic signed [11:0] h_re_split_q;
  logic signed [11:0] h_im_split_q;
  logic signed [11:0] upper_re_split_q;
  logic signed [11:0] upper_im_split_q;
  logic signed [11:0] lower_re_split_q;
  logic signed [11:0] lower_im_split_q;
  logic signed [14:0] trace_re_q;
  logic signed [14:0] trace_im_q;
  logic [4:0]         trace_length_q;
  logic [3:0]         split_shift_q;

  // t keeps its 15 leading bits, and the common scale never shifts it
  // right by less
  always_ff @(posedge clk) begin
    h_re_split_q <= 12'(h_re_q >>> split_shift);
    h_im_split_q <= 12'(h_im_q >>> split_shift);
    upper_re_split_q <= 12'(upper_re_q >>> split_shift);
    upper_im_split_q <= 12'(upper_im_q >>> split_shift);
    lower_re_split_q <= 12'(lower_re_q >>> split_shift);
    lower_im_split_q <= 12'(lower_im_q >>> split_shift);
    trace_re_q <= 15'(t_re_q >>> trace_shift);
    trace_im_q <= 15'(t_im_q >>> trace_shift);
    trace_length_q <= trace_length;
    split_shift_q <= split_shift;
  end

  // The trace moves on raised to a length of 14, so that the common scale
  // only shifts it right. The scale offset top_t - g + 6 is what
  // s_exponent needs of t and of g.
  logic [3:0]         trace_top;
  logic signed [14:0] trace_norm_re;
  logic signed [14:0] trace_norm_im;
  logic signed [5:0]  scale_offset;

  assign trace_top = (trace_length_q > 5'd14) ? 4'd14 : 4'(trace_length_q);
  assign trace_norm_re = trace_re_q <<< (4'd14 - trace_top);
  assign trace_norm_im = trace_im_q <<< (4'd14 - trace_top);
  assign scale_offset = $signed({1'b0, trace_length_q}) - $signed({2'b00, split_shift_q}) + 6'sd6;

  // ----------------------------------------------------------------------
  // Discriminant times four, h^2 + 4 m12 m21, cycles 5 and 6
  // ----------------------------------------------------------------------

  logic signed [26:0] disc_re;
  logic signed [26:0] disc_im;

  // hr^2 - hi^2 + 4 (m12r m21r - m12i m21i)
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (12),
    .NEGATE (4'b1010),
    .P_BITS (27)
  ) u_disc_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({upper_im_split_q, 2'b00, upper_re_split_q, 2'b00, 14'(h_im_split_q), 14'(h_re_split_q)}),
    .b      ({lower_im_split_q, lower_re_split_q, h_im_split_q, h_re_split_q}),
    .p      (disc_re)
  );

  // 2 hr hi + 4 (m12r m21i + m12i m21r)
  jma_booth_mult #(
    .TERMS  (3),
    .A_BITS (14),
    .B_BITS (12),
    .NEGATE (3'b000),
    .P_BITS (27)
  ) u_disc_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({upper_im_split_q, 2'b00, upper_re_split_q, 2'b00, 14'(h_im_split_q) <<< 1}),
    .b      ({lower_re_split_q, lower_im_split_q, h_re_split_q}),
    .p      (disc_im)
  );

  // ----------------------------------------------------------------------
  // Discriminant to 14 bits by an even shift 2m, cycle 7
  // ----------------------------------------------------------------------

  logic signed [5:0]  scale_offset_d;
  logic [31:0]        disc_code;
  logic [3:0]         disc_over;
  logic [2:0]         half_shift;
  logic signed [13:0] disc_re_norm_q;
  logic signed [13:0] disc_im_norm_q;
  logic signed [5:0]  trace_scale;

  jma_jones_delay #(
    .WIDTH (6),
    .DEPTH (AT_DISC - AT_SPLIT)
  ) u_offset_delay (
    .clk (clk),
    .in  (scale_offset),
    .out (scale_offset_d)
  );

  assign disc_code = magnitude_code(32'(disc_re)) | magnitude_code(32'(disc_im));

  // max(0, length - 13) is the length of the code above bit 12
  jma_bitlen #(
    .BITS (14)
  ) u_disc_length (
    .value  (disc_code[26:13]),
    .length (disc_over)
  );

  assign half_shift = 3'((disc_over + 4'd1) >> 1);

  always_ff @(posedge clk) begin
    disc_re_norm_q <= 14'(disc_re >>> {half_shift, 1'b0});
    disc_im_norm_q <= 14'(disc_im >>> {half_shift, 1'b0});
  end

  // With s_exponent = m + g - 6, trace_scale = top_t - s_exponent decides
  // which of t and s sets the common scale
  assign trace_scale = scale_offset_d - $signed({3'b000, half_shift});

  // ----------------------------------------------------------------------
  // Complex square root of the discriminant
  // ----------------------------------------------------------------------

  logic [19:0] disc_angle;
  logic [15:0] disc_magnitude;
  logic [13:0] root;

  jma_cordic_vector #(
    .IN_BITS (14)
  ) u_disc_vector (
    .clk       (clk),
    .x         (disc_re_norm_q),
    .y         (disc_im_norm_q),
    .angle     (disc_angle),
    .magnitude (disc_magnitude)
  );

  // sqrt(magnitude * 2^12)
  jma_isqrt #(
    .IN_BITS   (16),
    .ZERO_BITS (12)
  ) u_root (
    .clk   (clk),
    .value (disc_magnitude),
    .root  (root)
  );

  // Gain of one vectoring and one rotation removed from the root. The
  // rounding half up rides as a second product, 2^13 x 4, so that no
  // adder follows the multiplier.
  logic signed [29:0] root_gain;

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (15),
    .B_BITS (16),
    .NEGATE (2'b00),
    .P_BITS (30)
  ) u_root_gain (
    .clk    (clk),
    .enable (1'b1),
    .a      ({15'd8192, 1'b0, root}),
    .b      ({16'd4, SQRT_GAIN_CONSTANT}),
    .p      (root_gain)
  );

  // The half angle waits for the root. The root is at most 7753, so x and
  // y of the rotation stay within 15 bits.
  logic signed [18:0] half_angle;
  logic signed [14:0] s_rotated_re;
  logic signed [14:0] s_rotated_im;

  jma_jones_delay #(
    .WIDTH (19),
    .DEPTH (AT_GAIN - AT_VECTOR)
  ) u_angle_delay (
    .clk (clk),
    .in  (disc_angle[19:1]),
    .out (half_angle)
  );

  jma_cordic_rotate #(
    .IN_BITS (14),
    .WIDTH   (15)
  ) u_rotate (
    .clk   (clk),
    .x     (14'(root_gain >>> 16)),
    .angle (20'(half_angle)),
    .x_out (s_rotated_re),
    .y_out (s_rotated_im)
  );

  // ----------------------------------------------------------------------
  // Trace and its scale wait for s
  // ----------------------------------------------------------------------

  logic signed [14:0] trace_norm_re_d;
  logic signed [14:0] trace_norm_im_d;
  logic signed [5:0]  trace_scale_d;

  jma_jones_delay #(
    .WIDTH (30),
    .DEPTH (AT_SHIFT - AT_SPLIT)
  ) u_trace_delay (
    .clk (clk),
    .in  ({trace_norm_im, trace_norm_re}),
    .out ({trace_norm_im_d, trace_norm_re_d})
  );

  jma_jones_delay #(
    .WIDTH (6),
    .DEPTH (AT_S - AT_NORM + 1)
  ) u_scale_delay (
    .clk (clk),
    .in  (trace_scale),
    .out (trace_scale_d)
  );

  // ----------------------------------------------------------------------
  // Common scale of t and s, cycles AT_S + 1 and AT_S + 2
  // ----------------------------------------------------------------------

  // s is raised to a length of 14 as t was. The one whose top stands
  // lower, by top_s - trace_scale against 0, moves right by the
  // difference, which beyond 14 leaves only its sign. Where s is 0, t
  // stays.
  logic [31:0]        s_code;
  logic [3:0]         s_length;
  logic signed [14:0] s_norm_re;
  logic signed [14:0] s_norm_im;
  logic signed [6:0]  scale_difference;
  logic [3:0]         t_right_q;
  logic [3:0]         s_right_q;
  logic signed [14:0] s_norm_re_q;
  logic signed [14:0] s_norm_im_q;

  assign s_code = magnitude_code(32'(s_rotated_re)) | magnitude_code(32'(s_rotated_im));

  jma_bitlen #(
    .BITS (15)
  ) u_s_length (
    .value  (s_code[14:0]),
    .length (s_length)
  );

  assign s_norm_re = s_rotated_re <<< (4'd14 - s_length);
  assign s_norm_im = s_rotated_im <<< (4'd14 - s_length);
  assign scale_difference = $signed({3'b000, s_length}) - 7'(trace_scale_d);

  always_ff @(posedge clk) begin
    if (s_length == '0 || scale_difference <= 7'sd0) begin
      t_right_q <= 4'd0;
    end else begin
      t_right_q <= (scale_difference > 7'sd14) ? 4'd14 : 4'(scale_difference);
    end
    if (scale_difference >= 7'sd0) begin
      s_right_q <= 4'd0;
    end else begin
      s_right_q <= (scale_difference < -7'sd14) ? 4'd14 : 4'(-scale_difference);
    end
    s_norm_re_q <= s_norm_re;
    s_norm_im_q <= s_norm_im;
  end

  logic signed [14:0] t_re_scaled;
  logic signed [14:0] t_im_scaled;
  logic signed [14:0] s_re_scaled;
  logic signed [14:0] s_im_scaled;

  assign t_re_scaled = trace_norm_re_d >>> t_right_q;
  assign t_im_scaled = trace_norm_im_d >>> t_right_q;
  assign s_re_scaled = s_norm_re_q >>> s_right_q;
  assign s_im_scaled = s_norm_im_q >>> s_right_q;

  // t + s and t - s
  logic signed [15:0] sum_re_q;
  logic signed [15:0] sum_im_q;
  logic signed [15:0] difference_re_q;
  logic signed [15:0] difference_im_q;

  always_ff @(posedge clk) begin
    sum_re_q <= 16'(t_re_scaled) + 16'(s_re_scaled);
    sum_im_q <= 16'(t_im_scaled) + 16'(s_im_scaled);
    difference_re_q <= 16'(t_re_scaled) - 16'(s_re_scaled);
    difference_im_q <= 16'(t_im_scaled) - 16'(s_im_scaled);
  end

  // ----------------------------------------------------------------------
  // (t + s) conj(t - s), cycles AT_SUM + 1 and AT_SUM + 2
  // ----------------------------------------------------------------------

  logic signed [31:0] phase_x;
  logic signed [31:0] phase_y;

  // Re: (t+s)r (t-s)r + (t+s)i (t-s)i
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (16),
    .B_BITS (16),
    .NEGATE (2'b00),
    .P_BITS (32)
  ) u_phase_x (
    .clk    (clk),
    .enable (1'b1),
    .a      ({sum_im_q, sum_re_q}),
    .b      ({difference_im_q, difference_re_q}),
    .p      (phase_x)
  );

  // Im: (t+s)i (t-s)r - (t+s)r (t-s)i, with t - s as multiplicand
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (16),
    .B_BITS (16),
    .NEGATE (2'b10),
    .P_BITS (32)
  ) u_phase_y (
    .clk    (clk),
    .enable (1'b1),
    .a      ({difference_im_q, difference_re_q}),
    .b      ({sum_re_q, sum_im_q}),
    .p      (phase_y)
  );

  // ----------------------------------------------------------------------
  // Phase vector to 18 bits, cycle AT_XY_NORM
  // ----------------------------------------------------------------------

  logic [31:0]        xy_code;
  logic [3:0]         xy_shift;
  logic signed [17:0] phase_x_norm_q;
  logic signed [17:0] phase_y_norm_q;

  assign xy_code = magnitude_code(phase_x) | magnitude_code(phase_y);

  // max(0, length - 17) is the length of the code above bit 16
  jma_bitlen #(
    .BITS (15)
  ) u_xy_length (
    .value  (xy_code[31:17]),
    .length (xy_shift)
  );

  always_ff @(posedge clk) begin
    phase_x_norm_q <= 18'(phase_x >>> xy_shift);
    phase_y_norm_q <= 18'(phase_y >>> xy_shift);
  end

  // ----------------------------------------------------------------------
  // Phase of l1 conj(l2) and its magnitude in 2 pi / 65536
  // ----------------------------------------------------------------------

  logic [19:0] phase_angle;
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] phase_magnitude;
  // verilator lint_on UNUSEDSIGNAL

  jma_cordic_vector #(
    .IN_BITS (18)
  ) u_phase_vector (
    .clk       (clk),
    .x         (phase_x_norm_q),
    .y         (phase_y_norm_q),
    .angle     (phase_angle),
    .magnitude (phase_magnitude)
  );

  // Rounding half up to 16 bits and the magnitude of the signed phase
  // are done side by side: 65536 - ((angle + 8) >> 4) equals
  // (7 - angle) >> 4 whenever the rounded phase is negative.
  logic [19:0] rounded_up;
  logic [19:0] rounded_down;
  logic [15:0] dgd_q;

  assign rounded_up = phase_angle + 20'd8;
  assign rounded_down = 20'd7 - phase_angle;

  // pair is low for a bin without a previous bin in its pass, and it
  // comes with the last cycle, not with the bin
  always_ff @(posedge clk) begin
    if (!pair) begin
      dgd_q <= 16'd0;
    end else if (rounded_up[19]) begin
      dgd_q <= 16'(rounded_down >> 4);
    end else begin
      dgd_q <= 16'(rounded_up >> 4);
    end
  end

  assign dgd = dgd_q;

endmodule
