// ----------------------------------------------------------------------
// jma_jones_dgd.sv   DGD of an adjacent bin pair
// ----------------------------------------------------------------------

module jma_jones_dgd (
  input  logic               clk,
  input  logic signed [13:0] a_re,
  input  logic signed [13:0] a_im,
  input  logic signed [13:0] b_re,
  input  logic signed [13:0] b_im,
  input  logic signed [13:0] c_re,
  input  logic signed [13:0] c_im,
  input  logic signed [13:0] d_re,
  input  logic signed [13:0] d_im,
  input  logic signed [13:0] prev_a_re,
  input  logic signed [13:0] prev_a_im,
  input  logic signed [13:0] prev_b_re,
  input  logic signed [13:0] prev_b_im,
  input  logic signed [13:0] prev_c_re,
  input  logic signed [13:0] prev_c_im,
  input  logic signed [13:0] prev_d_re,
  input  logic signed [13:0] prev_d_im,
  output logic [15:0]        dgd
);

  localparam int VECTOR_LATENCY = jma_pkg::CORDIC_VECTOR_LATENCY;
  localparam int ROOT_LATENCY   = jma_pkg::isqrt_latency(32);
  localparam int ROTATE_LATENCY = jma_pkg::CORDIC_ROTATE_LATENCY;

  // Cycle in which each step's result is registered
  localparam int AT_DISC     = 10;
  localparam int AT_VECTOR   = AT_DISC + VECTOR_LATENCY;
  localparam int AT_ROOT     = AT_VECTOR + ROOT_LATENCY;
  localparam int AT_GAIN     = AT_ROOT + 3;
  localparam int AT_S        = AT_GAIN + ROTATE_LATENCY;
  localparam int AT_SCALED   = AT_S + 4;
  localparam int AT_XY       = AT_SCALED + 5;
  localparam int AT_PHASE    = AT_XY + VECTOR_LATENCY;
  localparam int LATENCY     = AT_PHASE + 1;

  localparam logic [15:0] SQRT_GAIN_CONSTANT = 16'd31012;

  // ----------------------------------------------------------------------
  // Adjugate product terms, J(f) adj J(f-1), in cycle 2
  // ----------------------------------------------------------------------

  // Each complex difference p q - r s is two product sums: the real part
  // takes terms {pr qr, pi qi, rr sr, ri si} with pi qi and rr sr
  // negated, the imaginary part {pr qi, pi qr, rr si, ri sr} with the
  // last two negated.
  logic signed [29:0] cross_re;
  logic signed [29:0] cross_im;
  logic signed [29:0] swap_re;
  logic signed [29:0] swap_im;
  logic signed [29:0] upper_re;
  logic signed [29:0] upper_im;
  logic signed [29:0] lower_re;
  logic signed [29:0] lower_im;

  // a d' - b c', primes on bin f-1
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b0110),
    .P_BITS (30)
  ) u_cross_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im, b_re, a_im, a_re}),
    .b      ({prev_c_im, prev_c_re, prev_d_im, prev_d_re}),
    .p      (cross_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b1100),
    .P_BITS (30)
  ) u_cross_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({b_im, b_re, a_im, a_re}),
    .b      ({prev_c_re, prev_c_im, prev_d_re, prev_d_im}),
    .p      (cross_im)
  );

  // d a' - c b'
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b0110),
    .P_BITS (30)
  ) u_swap_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({c_im, c_re, d_im, d_re}),
    .b      ({prev_b_im, prev_b_re, prev_a_im, prev_a_re}),
    .p      (swap_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b1100),
    .P_BITS (30)
  ) u_swap_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({c_im, c_re, d_im, d_re}),
    .b      ({prev_b_re, prev_b_im, prev_a_re, prev_a_im}),
    .p      (swap_im)
  );

  // m12 = b a' - a b'
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b0110),
    .P_BITS (30)
  ) u_upper_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({a_im, a_re, b_im, b_re}),
    .b      ({prev_b_im, prev_b_re, prev_a_im, prev_a_re}),
    .p      (upper_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b1100),
    .P_BITS (30)
  ) u_upper_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({a_im, a_re, b_im, b_re}),
    .b      ({prev_b_re, prev_b_im, prev_a_re, prev_a_im}),
    .p      (upper_im)
  );

  // m21 = c d' - d c'
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b0110),
    .P_BITS (30)
  ) u_lower_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({d_im, d_re, c_im, c_re}),
    .b      ({prev_c_im, prev_c_re, prev_d_im, prev_d_re}),
    .p      (lower_re)
  );

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (14),
    .B_BITS (14),
    .NEGATE (4'b1100),
    .P_BITS (30)
  ) u_lower_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({d_im, d_re, c_im, c_re}),
    .b      ({prev_c_re, prev_c_im, prev_d_re, prev_d_im}),
    .p      (lower_im)
  );

  // ----------------------------------------------------------------------
  // Trace t and half difference h, cycle 3
  // ----------------------------------------------------------------------

  // |h| comes from both subtraction orders side by side, so that the
  // magnitudes of h, m12 and m21 are ready in the same cycle as h.
  logic signed [30:0] h_re_forward;
  logic signed [30:0] h_re_backward;
  logic signed [30:0] h_im_forward;
  logic signed [30:0] h_im_backward;
  logic [30:0]        split_or;

  assign h_re_forward = 31'(cross_re) - 31'(swap_re);
  assign h_re_backward = 31'(swap_re) - 31'(cross_re);
  assign h_im_forward = 31'(cross_im) - 31'(swap_im);
  assign h_im_backward = 31'(swap_im) - 31'(cross_im);

  assign split_or = (h_re_forward[30] ? h_re_backward : h_re_forward)
                  | (h_im_forward[30] ? h_im_backward : h_im_forward)
                  | 31'($unsigned(upper_re[29] ? -upper_re : upper_re))
                  | 31'($unsigned(upper_im[29] ? -upper_im : upper_im))
                  | 31'($unsigned(lower_re[29] ? -lower_re : lower_re))
                  | 31'($unsigned(lower_im[29] ? -lower_im : lower_im));

  logic signed [30:0] t_re_q;
  logic signed [30:0] t_im_q;
  logic signed [30:0] h_re_q;
  logic signed [30:0] h_im_q;
  logic signed [29:0] upper_re_q;
  logic signed [29:0] upper_im_q;
  logic signed [29:0] lower_re_q;
  logic signed [29:0] lower_im_q;
  logic [30:0]        split_or_q;

  always_ff @(posedge clk) begin
    t_re_q <= 31'(cross_re) + 31'(swap_re);
    t_im_q <= 31'(cross_im) + 31'(swap_im);
    h_re_q <= h_re_forward;
    h_im_q <= h_im_forward;
    upper_re_q <= upper_re;
    upper_im_q <= upper_im;
    lower_re_q <= lower_re;
    lower_im_q <= lower_im;
    split_or_q <= split_or;
  end

  // ----------------------------------------------------------------------
  // Split terms to 16 bits by g, cycles 4 and 5
  // ----------------------------------------------------------------------

  logic [4:0]         split_length;
  logic [4:0]         split_shift_q;
  logic [30:0]        trace_or_q;
  logic signed [30:0] t_re_d;
  logic signed [30:0] t_im_d;
  logic signed [30:0] h_re_d;
  logic signed [30:0] h_im_d;
  logic signed [29:0] upper_re_d;
  logic signed [29:0] upper_im_d;
  logic signed [29:0] lower_re_d;
  logic signed [29:0] lower_im_d;

  jma_bitlen #(
    .BITS (31)
  ) u_split_length (
    .value  (split_or_q),
    .length (split_length)
  );

  always_ff @(posedge clk) begin
    split_shift_q <= (split_length > 5'd15) ? split_length - 5'd15 : 5'd0;
    trace_or_q <= (t_re_q[30] ? -t_re_q : t_re_q) | (t_im_q[30] ? -t_im_q : t_im_q);
    t_re_d <= t_re_q;
    t_im_d <= t_im_q;
    h_re_d <= h_re_q;
    h_im_d <= h_im_q;
    upper_re_d <= upper_re_q;
    upper_im_d <= upper_im_q;
    lower_re_d <= lower_re_q;
    lower_im_d <= lower_im_q;
  end

  logic signed [15:0] h_re_split_q;
  logic signed [15:0] h_im_split_q;
  logic signed [15:0] upper_re_split_q;
  logic signed [15:0] upper_im_split_q;
  logic signed [15:0] lower_re_split_q;
  logic signed [15:0] lower_im_split_q;
  logic [4:0]         trace_length;
  logic [4:0]         trace_length_q;
  logic signed [30:0] t_re_e;
  logic signed [30:0] t_im_e;

  jma_bitlen #(
    .BITS (31)
  ) u_trace_length (
    .value  (trace_or_q),
    .length (trace_length)
  );

  always_ff @(posedge clk) begin
    h_re_split_q <= 16'(h_re_d >>> split_shift_q);
    h_im_split_q <= 16'(h_im_d >>> split_shift_q);
    upper_re_split_q <= 16'(upper_re_d >>> split_shift_q);
    upper_im_split_q <= 16'(upper_im_d >>> split_shift_q);
    lower_re_split_q <= 16'(lower_re_d >>> split_shift_q);
    lower_im_split_q <= 16'(lower_im_d >>> split_shift_q);
    trace_length_q <= trace_length;
    t_re_e <= t_re_d;
    t_im_e <= t_im_d;
  end

  // ----------------------------------------------------------------------
  // Trace kept to its 17 leading bits, cycle 6
  // ----------------------------------------------------------------------

  // t >> (top_t - 16) loses nothing that the common scale keeps, because
  // that scale never shifts t right by less than top_t - 16.
  logic [3:0]         trace_shift;
  logic signed [16:0] t_re_top_q;
  logic signed [16:0] t_im_top_q;
  logic [4:0]         trace_length_e;

  assign trace_shift = (trace_length_q > 5'd16) ? 4'(trace_length_q - 5'd16) : 4'd0;

  always_ff @(posedge clk) begin
    t_re_top_q <= 17'(t_re_e >>> trace_shift);
    t_im_top_q <= 17'(t_im_e >>> trace_shift);
    trace_length_e <= trace_length_q;
  end

  // ----------------------------------------------------------------------
  // Discriminant times four, h^2 + 4 m12 m21, in cycle 7
  // ----------------------------------------------------------------------

  logic signed [34:0] disc_re;
  logic signed [34:0] disc_im;
  logic signed [17:0] h_re_wide;
  logic signed [17:0] h_im_wide;
  logic signed [17:0] lower_re_times4;
  logic signed [17:0] lower_im_times4;

  assign h_re_wide = 18'(h_re_split_q);
  assign h_im_wide = 18'(h_im_split_q);
  assign lower_re_times4 = {lower_re_split_q, 2'b00};
  assign lower_im_times4 = {lower_im_split_q, 2'b00};

  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (16),
    .B_BITS (18),
    .NEGATE (4'b1010),
    .P_BITS (35)
  ) u_disc_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({upper_im_split_q, upper_re_split_q, h_im_split_q, h_re_split_q}),
    .b      ({lower_im_times4, lower_re_times4, h_im_wide, h_re_wide}),
    .p      (disc_re)
  );

  jma_booth_mult #(
    .TERMS  (3),
    .A_BITS (16),
    .B_BITS (18),
    .NEGATE (3'b000),
    .P_BITS (35)
  ) u_disc_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({upper_im_split_q, upper_re_split_q, h_re_split_q}),
    .b      ({lower_re_times4, lower_im_times4, {h_im_split_q[15], h_im_split_q, 1'b0}}),
    .p      (disc_im)
  );

  // ----------------------------------------------------------------------
  // Discriminant to 18 bits by an even shift 2m, cycles 8 to 10
  // ----------------------------------------------------------------------

  logic [34:0]        disc_or_q;
  logic signed [34:0] disc_re_q;
  logic signed [34:0] disc_im_q;

  always_ff @(posedge clk) begin
    disc_or_q <= 35'(disc_re[34] ? -disc_re : disc_re) | 35'(disc_im[34] ? -disc_im : disc_im);
    disc_re_q <= disc_re;
    disc_im_q <= disc_im;
  end

  logic [5:0]         disc_length;
  logic [5:0]         disc_over;
  logic [3:0]         half_shift_q;
  logic signed [34:0] disc_re_d;
  logic signed [34:0] disc_im_d;

  jma_bitlen #(
    .BITS (35)
  ) u_disc_length (
    .value  (disc_or_q),
    .length (disc_length)
  );

  assign disc_over = (disc_length > 6'd17) ? disc_length - 6'd17 : 6'd0;

  always_ff @(posedge clk) begin
    half_shift_q <= 4'((disc_over + 6'd1) >> 1);
    disc_re_d <= disc_re_q;
    disc_im_d <= disc_im_q;
  end

  logic signed [17:0] disc_re_norm_q;
  logic signed [17:0] disc_im_norm_q;

  always_ff @(posedge clk) begin
    disc_re_norm_q <= 18'(disc_re_d >>> {half_shift_q, 1'b0});
    disc_im_norm_q <= 18'(disc_im_d >>> {half_shift_q, 1'b0});
  end

  // ----------------------------------------------------------------------
  // Exponent of s, m + g, in cycle 10
  // ----------------------------------------------------------------------

  logic [4:0] split_shift_d [AT_DISC-5];
  logic [4:0] root_exponent_q;

  always_ff @(posedge clk) begin
    split_shift_d[0] <= split_shift_q;
    for (int stage = 1; stage < AT_DISC - 5; stage++) begin
      split_shift_d[stage] <= split_shift_d[stage-1];
    end
    root_exponent_q <= split_shift_d[AT_DISC-6] + 5'(half_shift_q);
  end

  // ----------------------------------------------------------------------
  // Complex square root of the discriminant
  // ----------------------------------------------------------------------

  logic [19:0] disc_angle;
  logic [19:0] disc_magnitude;
  logic [15:0] root;

  jma_cordic_vector #(
    .IN_BITS (18)
  ) u_disc_vector (
    .clk       (clk),
    .x         (disc_re_norm_q),
    .y         (disc_im_norm_q),
    .angle     (disc_angle),
    .magnitude (disc_magnitude)
  );

  // sqrt(magnitude * 2^12)
  jma_isqrt #(
    .IN_BITS   (20),
    .ZERO_BITS (12)
  ) u_root (
    .clk   (clk),
    .value (disc_magnitude),
    .root  (root)
  );

  // Half angle waits for the scaled root
  logic signed [18:0] half_angle_q [AT_GAIN-AT_VECTOR];

  always_ff @(posedge clk) begin
    half_angle_q[0] <= 19'(disc_angle >> 1);
    for (int stage = 1; stage < AT_GAIN - AT_VECTOR; stage++) begin
      half_angle_q[stage] <= half_angle_q[stage-1];
    end
  end

  // Gain of one vectoring and one rotation removed from the root
  logic signed [31:0] root_gain;
  logic [14:0]        root_scaled_q;

  jma_booth_mult #(
    .TERMS  (1),
    .A_BITS (17),
    .B_BITS (16),
    .NEGATE (1'b0),
    .P_BITS (32)
  ) u_root_gain (
    .clk    (clk),
    .enable (1'b1),
    .a      ({1'b0, root}),
    .b      (SQRT_GAIN_CONSTANT),
    .p      (root_gain)
  );

  always_ff @(posedge clk) begin
    root_scaled_q <= 15'((root_gain + 32'sd32768) >>> 16);
  end

  logic signed [19:0] s_re;
  logic signed [19:0] s_im;

  jma_cordic_rotate #(
    .IN_BITS (18)
  ) u_rotate (
    .clk   (clk),
    .x     ({3'b000, root_scaled_q}),
    .angle ({half_angle_q[AT_GAIN-AT_VECTOR-1][18], half_angle_q[AT_GAIN-AT_VECTOR-1]}),
    .x_out (s_re),
    .y_out (s_im)
  );

  // ----------------------------------------------------------------------
  // Trace, its length and the exponent of s wait for s
  // ----------------------------------------------------------------------

  logic signed [16:0] t_re_wait_q     [AT_S-6];
  logic signed [16:0] t_im_wait_q     [AT_S-6];
  logic [4:0]         trace_wait_q    [AT_S-6];
  logic [4:0]         exponent_wait_q [AT_S-9];

  always_ff @(posedge clk) begin
    t_re_wait_q[0] <= t_re_top_q;
    t_im_wait_q[0] <= t_im_top_q;
    trace_wait_q[0] <= trace_length_e;
    for (int stage = 1; stage < AT_S - 6; stage++) begin
      t_re_wait_q[stage] <= t_re_wait_q[stage-1];
      t_im_wait_q[stage] <= t_im_wait_q[stage-1];
      trace_wait_q[stage] <= trace_wait_q[stage-1];
    end
    exponent_wait_q[0] <= root_exponent_q;
    for (int stage = 1; stage < AT_S - 9; stage++) begin
      exponent_wait_q[stage] <= exponent_wait_q[stage-1];
    end
  end

  // ----------------------------------------------------------------------
  // Common scale of t and s, cycles AT_S + 1 to AT_S + 4
  // ----------------------------------------------------------------------

  logic [19:0]        s_or_q;
  logic signed [19:0] s_re_q;
  logic signed [19:0] s_im_q;
  logic signed [16:0] t_re_s1;
  logic signed [16:0] t_im_s1;
  logic [4:0]         trace_s1;

  always_ff @(posedge clk) begin
    s_or_q <= 20'(s_re[19] ? -s_re : s_re) | 20'(s_im[19] ? -s_im : s_im);
    s_re_q <= s_re;
    s_im_q <= s_im;
    t_re_s1 <= t_re_wait_q[AT_S-7];
    t_im_s1 <= t_im_wait_q[AT_S-7];
    trace_s1 <= trace_wait_q[AT_S-7];
  end

  logic [4:0]         s_length;
  logic [4:0]         s_length_q;
  logic signed [19:0] s_re_d;
  logic signed [19:0] s_im_d;
  logic signed [16:0] t_re_s2;
  logic signed [16:0] t_im_s2;
  logic [4:0]         trace_s2;
  logic [4:0]         exponent_s2;

  jma_bitlen #(
    .BITS (20)
  ) u_s_length (
    .value  (s_or_q),
    .length (s_length)
  );

  always_ff @(posedge clk) begin
    s_length_q <= s_length;
    s_re_d <= s_re_q;
    s_im_d <= s_im_q;
    t_re_s2 <= t_re_s1;
    t_im_s2 <= t_im_s1;
    trace_s2 <= trace_s1;
    exponent_s2 <= exponent_wait_q[AT_S-10];
  end

  // top = max(top_t, top_s + s_exponent), with s_exponent = m + g - 6.
  // Both shifts are right shifts of the 16-bit-raised values.
  logic signed [7:0]  trace_top;
  logic signed [7:0]  s_exponent;
  logic signed [7:0]  s_top;
  logic signed [7:0]  scale_top;
  logic signed [7:0]  trace_drop;
  logic signed [7:0]  s_shift;
  logic [5:0]         t_shift_q;
  logic [5:0]         s_shift_q;
  logic signed [19:0] s_re_e;
  logic signed [19:0] s_im_e;
  logic signed [16:0] t_re_s3;
  logic signed [16:0] t_im_s3;

  assign trace_top = $signed({3'b000, trace_s2});
  assign s_exponent = $signed({3'b000, exponent_s2}) - 8'sd6;
  assign s_top = (s_length_q == 5'd0) ? 8'sd0 : $signed({3'b000, s_length_q}) + s_exponent;
  assign scale_top = (s_top > trace_top) ? s_top : trace_top;
  assign trace_drop = (trace_top > 8'sd16) ? trace_top - 8'sd16 : 8'sd0;
  assign s_shift = scale_top - s_exponent;

  always_ff @(posedge clk) begin
    t_shift_q <= 6'(scale_top - trace_drop);
    s_shift_q <= (s_shift < 8'sd0) ? 6'd0 : (s_shift > 8'sd63) ? 6'd63 : 6'(s_shift);
    s_re_e <= s_re_d;
    s_im_e <= s_im_d;
    t_re_s3 <= t_re_s2;
    t_im_s3 <= t_im_s2;
  end

  logic signed [32:0] t_re_raised;
  logic signed [32:0] t_im_raised;
  logic signed [35:0] s_re_raised;
  logic signed [35:0] s_im_raised;
  logic signed [16:0] t_re_scaled_q;
  logic signed [16:0] t_im_scaled_q;
  logic signed [16:0] s_re_scaled_q;
  logic signed [16:0] s_im_scaled_q;

  assign t_re_raised = {t_re_s3, 16'd0};
  assign t_im_raised = {t_im_s3, 16'd0};
  assign s_re_raised = {s_re_e, 16'd0};
  assign s_im_raised = {s_im_e, 16'd0};

  always_ff @(posedge clk) begin
    t_re_scaled_q <= 17'(t_re_raised >>> t_shift_q);
    t_im_scaled_q <= 17'(t_im_raised >>> t_shift_q);
    s_re_scaled_q <= 17'(s_re_raised >>> s_shift_q);
    s_im_scaled_q <= 17'(s_im_raised >>> s_shift_q);
  end

  // ----------------------------------------------------------------------
  // (t + s) conj(t - s), cycle AT_SCALED + 2
  // ----------------------------------------------------------------------

  logic signed [34:0] phase_x;
  logic signed [35:0] phase_y;

  // |t|^2 - |s|^2
  jma_booth_mult #(
    .TERMS  (4),
    .A_BITS (17),
    .B_BITS (17),
    .NEGATE (4'b1100),
    .P_BITS (35)
  ) u_phase_x (
    .clk    (clk),
    .enable (1'b1),
    .a      ({s_im_scaled_q, s_re_scaled_q, t_im_scaled_q, t_re_scaled_q}),
    .b      ({s_im_scaled_q, s_re_scaled_q, t_im_scaled_q, t_re_scaled_q}),
    .p      (phase_x)
  );

  // 2 (s_im t_re - s_re t_im)
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (17),
    .B_BITS (18),
    .NEGATE (2'b10),
    .P_BITS (36)
  ) u_phase_y (
    .clk    (clk),
    .enable (1'b1),
    .a      ({s_re_scaled_q, s_im_scaled_q}),
    .b      ({t_im_scaled_q, 1'b0, t_re_scaled_q, 1'b0}),
    .p      (phase_y)
  );

  // ----------------------------------------------------------------------
  // Phase vector to 18 bits, cycles AT_SCALED + 3 to AT_XY
  // ----------------------------------------------------------------------

  logic [35:0]        xy_or_q;
  logic signed [34:0] phase_x_q;
  logic signed [35:0] phase_y_q;

  always_ff @(posedge clk) begin
    xy_or_q <= 36'($unsigned(phase_x[34] ? -phase_x : phase_x)) | $unsigned(phase_y[35] ? -phase_y : phase_y);
    phase_x_q <= phase_x;
    phase_y_q <= phase_y;
  end

  logic [5:0]         xy_length;
  logic [4:0]         xy_shift_q;
  logic signed [34:0] phase_x_d;
  logic signed [35:0] phase_y_d;

  jma_bitlen #(
    .BITS (36)
  ) u_xy_length (
    .value  (xy_or_q),
    .length (xy_length)
  );

  always_ff @(posedge clk) begin
    xy_shift_q <= (xy_length > 6'd17) ? 5'(xy_length - 6'd17) : 5'd0;
    phase_x_d <= phase_x_q;
    phase_y_d <= phase_y_q;
  end

  logic signed [17:0] phase_x_norm_q;
  logic signed [17:0] phase_y_norm_q;

  always_ff @(posedge clk) begin
    phase_x_norm_q <= 18'(phase_x_d >>> xy_shift_q);
    phase_y_norm_q <= 18'(phase_y_d >>> xy_shift_q);
  end

  // ----------------------------------------------------------------------
  // Phase of l1 conj(l2) and its magnitude in 2 pi / 65536
  // ----------------------------------------------------------------------

  // The magnitude of the phase vector is not needed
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

  always_ff @(posedge clk) begin
    dgd_q <= rounded_up[19] ? 16'(rounded_down >> 4) : 16'(rounded_up >> 4);
  end

  assign dgd = dgd_q;

endmodule
