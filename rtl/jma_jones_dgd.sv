// ----------------------------------------------------------------------
// jma_jones_dgd.sv   DGD of an adjacent bin pair
// ----------------------------------------------------------------------

module jma_jones_dgd (
  input  logic               clk,
  input  logic               valid,
  input  logic signed [13:0] a_re,
  input  logic signed [13:0] a_im,
  input  logic signed [13:0] b_re,
  input  logic signed [13:0] b_im,
  input  logic signed [13:0] c_re,
  input  logic signed [13:0] c_im,
  input  logic signed [13:0] d_re,
  input  logic signed [13:0] d_im,
  input  logic               pair,
  output logic [15:0]        dgd
);

  localparam int VECTOR_LATENCY = jma_pkg::CORDIC_VECTOR_LATENCY;
  localparam int ROOT_LATENCY   = jma_pkg::isqrt_latency(32);
  localparam int ROTATE_LATENCY = jma_pkg::CORDIC_ROTATE_LATENCY;

  // Cycle in which each step's result is registered
  localparam int AT_SPLIT    = 5;
  localparam int AT_TOP      = 7;
  localparam int AT_DISC     = 11;
  localparam int AT_VECTOR   = AT_DISC + VECTOR_LATENCY;
  localparam int AT_ROOT     = AT_VECTOR + ROOT_LATENCY;
  localparam int AT_GAIN     = AT_ROOT + 2;
  localparam int AT_S        = AT_GAIN + ROTATE_LATENCY;
  localparam int AT_SCALED   = AT_S + 3;
  localparam int AT_XY       = AT_SCALED + 5;
  localparam int AT_PHASE    = AT_XY + VECTOR_LATENCY;
  localparam int LATENCY     = AT_PHASE + 1;

  localparam logic [15:0] SQRT_GAIN_CONSTANT = 16'd31012;

  // ----------------------------------------------------------------------
  // Bin f and bin f-1
  // ----------------------------------------------------------------------

  // Bin f-1 is held across gaps. It has one copy for the products of the
  // diagonal of M and one for the off-diagonal products, so that no
  // register drives more than one multiplicand.
  logic               valid_q;
  logic signed [13:0] a_re_q;
  logic signed [13:0] a_im_q;
  logic signed [13:0] b_re_q;
  logic signed [13:0] b_im_q;
  logic signed [13:0] c_re_q;
  logic signed [13:0] c_im_q;
  logic signed [13:0] d_re_q;
  logic signed [13:0] d_im_q;
  logic signed [13:0] prev_a_re_q;
  logic signed [13:0] prev_a_im_q;
  logic signed [13:0] prev_b_re_q;
  logic signed [13:0] prev_b_im_q;
  logic signed [13:0] prev_c_re_q;
  logic signed [13:0] prev_c_im_q;
  logic signed [13:0] prev_d_re_q;
  logic signed [13:0] prev_d_im_q;
  logic signed [13:0] offdiag_prev_a_re_q;
  logic signed [13:0] offdiag_prev_a_im_q;
  logic signed [13:0] offdiag_prev_b_re_q;
  logic signed [13:0] offdiag_prev_b_im_q;
  logic signed [13:0] offdiag_prev_c_re_q;
  logic signed [13:0] offdiag_prev_c_im_q;
  logic signed [13:0] offdiag_prev_d_re_q;
  logic signed [13:0] offdiag_prev_d_im_q;

  always_ff @(posedge clk) begin
    valid_q <= valid;
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    c_re_q <= c_re;
    c_im_q <= c_im;
    d_re_q <= d_re;
    d_im_q <= d_im;
  end

  always_ff @(posedge clk) begin
    if (valid_q) begin
      prev_a_re_q <= a_re_q;
      prev_a_im_q <= a_im_q;
      prev_b_re_q <= b_re_q;
      prev_b_im_q <= b_im_q;
      prev_c_re_q <= c_re_q;
      prev_c_im_q <= c_im_q;
      prev_d_re_q <= d_re_q;
      prev_d_im_q <= d_im_q;
      offdiag_prev_a_re_q <= a_re_q;
      offdiag_prev_a_im_q <= a_im_q;
      offdiag_prev_b_re_q <= b_re_q;
      offdiag_prev_b_im_q <= b_im_q;
      offdiag_prev_c_re_q <= c_re_q;
      offdiag_prev_c_im_q <= c_im_q;
      offdiag_prev_d_re_q <= d_re_q;
      offdiag_prev_d_im_q <= d_im_q;
    end
  end

  // ----------------------------------------------------------------------
  // Products of J(f) adj J(f-1), in cycle 3
  // ----------------------------------------------------------------------

  // Primes mark bin f-1. It is the multiplicand, whose bits fan out to
  // every Booth row, so each of its two copies serves one product group.
  // Each product is a sum of two terms, since sums of four miss the clock.
  logic signed [28:0] da_re;
  logic signed [28:0] da_im;
  logic signed [28:0] cb_re;
  logic signed [28:0] cb_im;
  logic signed [28:0] bc_re;
  logic signed [28:0] bc_im;
  logic signed [28:0] ad_re;
  logic signed [28:0] ad_im;
  logic signed [28:0] ba_re;
  logic signed [28:0] ba_im;
  logic signed [28:0] ab_re;
  logic signed [28:0] ab_im;
  logic signed [28:0] dc_re;
  logic signed [28:0] dc_im;
  logic signed [28:0] cd_re;
  logic signed [28:0] cd_im;

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_da (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (prev_a_re_q),
    .a_im   (prev_a_im_q),
    .b_re   (d_re_q),
    .b_im   (d_im_q),
    .p_re   (da_re),
    .p_im   (da_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_cb (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (prev_b_re_q),
    .a_im   (prev_b_im_q),
    .b_re   (c_re_q),
    .b_im   (c_im_q),
    .p_re   (cb_re),
    .p_im   (cb_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_bc (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (prev_c_re_q),
    .a_im   (prev_c_im_q),
    .b_re   (b_re_q),
    .b_im   (b_im_q),
    .p_re   (bc_re),
    .p_im   (bc_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_ad (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (prev_d_re_q),
    .a_im   (prev_d_im_q),
    .b_re   (a_re_q),
    .b_im   (a_im_q),
    .p_re   (ad_re),
    .p_im   (ad_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_ba (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (offdiag_prev_a_re_q),
    .a_im   (offdiag_prev_a_im_q),
    .b_re   (b_re_q),
    .b_im   (b_im_q),
    .p_re   (ba_re),
    .p_im   (ba_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_ab (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (offdiag_prev_b_re_q),
    .a_im   (offdiag_prev_b_im_q),
    .b_re   (a_re_q),
    .b_im   (a_im_q),
    .p_re   (ab_re),
    .p_im   (ab_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_dc (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (offdiag_prev_c_re_q),
    .a_im   (offdiag_prev_c_im_q),
    .b_re   (d_re_q),
    .b_im   (d_im_q),
    .p_re   (dc_re),
    .p_im   (dc_im)
  );

  jma_cmult #(
    .A_BITS (14),
    .B_BITS (14),
    .P_BITS (29)
  ) u_cd (
    .clk    (clk),
    .enable (1'b1),
    .a_re   (offdiag_prev_d_re_q),
    .a_im   (offdiag_prev_d_im_q),
    .b_re   (c_re_q),
    .b_im   (c_im_q),
    .p_re   (cd_re),
    .p_im   (cd_im)
  );

  // ----------------------------------------------------------------------
  // Trace t, difference h, m12 and m21, cycle 4
  // ----------------------------------------------------------------------

  // t = (a d' - b c') + (d a' - c b') and h = (a d' - b c') - (d a' - c b'),
  // m12 = b a' - a b' and m21 = c d' - d c'. Each difference is also formed
  // the other way round, so that the magnitudes are ready in this cycle.
  logic signed [30:0] h_re;
  logic signed [30:0] h_im;
  logic signed [30:0] h_re_negated;
  logic signed [30:0] h_im_negated;
  logic signed [29:0] upper_re;
  logic signed [29:0] upper_im;
  logic signed [29:0] upper_re_negated;
  logic signed [29:0] upper_im_negated;
  logic signed [29:0] lower_re;
  logic signed [29:0] lower_im;
  logic signed [29:0] lower_re_negated;
  logic signed [29:0] lower_im_negated;
  logic [30:0]        split_or;

  assign h_re = 31'(ad_re) - 31'(bc_re) - 31'(da_re) + 31'(cb_re);
  assign h_im = 31'(ad_im) - 31'(bc_im) - 31'(da_im) + 31'(cb_im);
  assign h_re_negated = 31'(da_re) - 31'(cb_re) - 31'(ad_re) + 31'(bc_re);
  assign h_im_negated = 31'(da_im) - 31'(cb_im) - 31'(ad_im) + 31'(bc_im);
  assign upper_re = 30'(ba_re) - 30'(ab_re);
  assign upper_im = 30'(ba_im) - 30'(ab_im);
  assign upper_re_negated = 30'(ab_re) - 30'(ba_re);
  assign upper_im_negated = 30'(ab_im) - 30'(ba_im);
  assign lower_re = 30'(cd_re) - 30'(dc_re);
  assign lower_im = 30'(cd_im) - 30'(dc_im);
  assign lower_re_negated = 30'(dc_re) - 30'(cd_re);
  assign lower_im_negated = 30'(dc_im) - 30'(cd_im);

  assign split_or = $unsigned(h_re[30] ? h_re_negated : h_re)
                  | $unsigned(h_im[30] ? h_im_negated : h_im)
                  | 31'($unsigned(upper_re[29] ? upper_re_negated : upper_re))
                  | 31'($unsigned(upper_im[29] ? upper_im_negated : upper_im))
                  | 31'($unsigned(lower_re[29] ? lower_re_negated : lower_re))
                  | 31'($unsigned(lower_im[29] ? lower_im_negated : lower_im));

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
    t_re_q <= 31'(ad_re) - 31'(bc_re) + 31'(da_re) - 31'(cb_re);
    t_im_q <= 31'(ad_im) - 31'(bc_im) + 31'(da_im) - 31'(cb_im);
    h_re_q <= h_re;
    h_im_q <= h_im;
    upper_re_q <= upper_re;
    upper_im_q <= upper_im;
    lower_re_q <= lower_re;
    lower_im_q <= lower_im;
    split_or_q <= split_or;
  end

  // ----------------------------------------------------------------------
  // Split terms to 16 bits by g, cycles 5 and 6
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
  // Trace kept to its 17 leading bits, cycle 7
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
  // Discriminant times four, h^2 + 4 m12 m21, cycles 8 and 9
  // ----------------------------------------------------------------------

  // h^2 and m12 m21 are separate product sums, since one sum of four
  // 16 x 18 products misses the clock. They are added in cycle 9 beside
  // the negated sum, which gives the magnitude without a further cycle.
  logic signed [31:0] square_re;
  logic signed [32:0] square_im;
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;

  // hr^2 - hi^2
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (16),
    .B_BITS (16),
    .NEGATE (2'b10),
    .P_BITS (32)
  ) u_square_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({h_im_split_q, h_re_split_q}),
    .b      ({h_im_split_q, h_re_split_q}),
    .p      (square_re)
  );

  // 2 hr hi
  jma_booth_mult #(
    .TERMS  (1),
    .A_BITS (16),
    .B_BITS (17),
    .NEGATE (1'b0),
    .P_BITS (33)
  ) u_square_im (
    .clk    (clk),
    .enable (1'b1),
    .a      (h_re_split_q),
    .b      ({h_im_split_q, 1'b0}),
    .p      (square_im)
  );

  // m12 m21, real part
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (16),
    .B_BITS (16),
    .NEGATE (2'b10),
    .P_BITS (33)
  ) u_product_re (
    .clk    (clk),
    .enable (1'b1),
    .a      ({upper_im_split_q, upper_re_split_q}),
    .b      ({lower_im_split_q, lower_re_split_q}),
    .p      (product_re)
  );

  // m12 m21, imaginary part
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (16),
    .B_BITS (16),
    .NEGATE (2'b00),
    .P_BITS (33)
  ) u_product_im (
    .clk    (clk),
    .enable (1'b1),
    .a      ({upper_im_split_q, upper_re_split_q}),
    .b      ({lower_re_split_q, lower_im_split_q}),
    .p      (product_im)
  );

  // ----------------------------------------------------------------------
  // Discriminant to 18 bits by an even shift 2m, cycles 9 to 11
  // ----------------------------------------------------------------------

  logic signed [34:0] disc_re;
  logic signed [34:0] disc_im;
  logic signed [34:0] disc_re_negated;
  logic signed [34:0] disc_im_negated;
  logic [34:0]        disc_or_q;
  logic signed [34:0] disc_re_q;
  logic signed [34:0] disc_im_q;

  assign disc_re = 35'(square_re) + (35'(product_re) <<< 2);
  assign disc_im = 35'(square_im) + (35'(product_im) <<< 2);
  assign disc_re_negated = -35'(square_re) - (35'(product_re) <<< 2);
  assign disc_im_negated = -35'(square_im) - (35'(product_im) <<< 2);

  always_ff @(posedge clk) begin
    disc_or_q <= (disc_re[34] ? disc_re_negated : disc_re) | (disc_im[34] ? disc_im_negated : disc_im);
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
  // Exponent of s, m + g, in cycle 11
  // ----------------------------------------------------------------------

  logic [4:0] split_shift_d [AT_DISC-AT_SPLIT-1];
  logic [4:0] root_exponent_q;

  always_ff @(posedge clk) begin
    split_shift_d[0] <= split_shift_q;
    for (int stage = 1; stage < AT_DISC - AT_SPLIT - 1; stage++) begin
      split_shift_d[stage] <= split_shift_d[stage-1];
    end
    root_exponent_q <= split_shift_d[AT_DISC-AT_SPLIT-2] + 5'(half_shift_q);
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

  // Gain of one vectoring and one rotation removed from the root. The
  // rounding half up rides as a second product, 2^15 x 1, so that no
  // adder follows the multiplier.
  logic signed [31:0] root_gain;

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (17),
    .B_BITS (16),
    .NEGATE (2'b00),
    .P_BITS (32)
  ) u_root_gain (
    .clk    (clk),
    .enable (1'b1),
    .a      ({17'd32768, 1'b0, root}),
    .b      ({16'd1, SQRT_GAIN_CONSTANT}),
    .p      (root_gain)
  );

  logic signed [19:0] s_re;
  logic signed [19:0] s_im;

  jma_cordic_rotate #(
    .IN_BITS (18)
  ) u_rotate (
    .clk   (clk),
    .x     ({3'b000, 15'(root_gain >>> 16)}),
    .angle ({half_angle_q[AT_GAIN-AT_VECTOR-1][18], half_angle_q[AT_GAIN-AT_VECTOR-1]}),
    .x_out (s_re),
    .y_out (s_im)
  );

  // ----------------------------------------------------------------------
  // Trace, its length and the exponent of s wait for s
  // ----------------------------------------------------------------------

  logic signed [16:0] t_re_wait_q     [AT_S-AT_TOP];
  logic signed [16:0] t_im_wait_q     [AT_S-AT_TOP];
  logic [4:0]         trace_wait_q    [AT_S-AT_TOP];
  logic [4:0]         exponent_wait_q [AT_S-AT_DISC];

  always_ff @(posedge clk) begin
    t_re_wait_q[0] <= t_re_top_q;
    t_im_wait_q[0] <= t_im_top_q;
    trace_wait_q[0] <= trace_length_e;
    for (int stage = 1; stage < AT_S - AT_TOP; stage++) begin
      t_re_wait_q[stage] <= t_re_wait_q[stage-1];
      t_im_wait_q[stage] <= t_im_wait_q[stage-1];
      trace_wait_q[stage] <= trace_wait_q[stage-1];
    end
    exponent_wait_q[0] <= root_exponent_q;
    for (int stage = 1; stage < AT_S - AT_DISC; stage++) begin
      exponent_wait_q[stage] <= exponent_wait_q[stage-1];
    end
  end

  // ----------------------------------------------------------------------
  // Common scale of t and s, cycles AT_S + 1 to AT_S + 3
  // ----------------------------------------------------------------------

  // |s| enters the bit length as a code without a carry chain. For s < 0,
  // ~s has the bit length of -s except where ~s is a run of ones from
  // bit 0 (s = -2^k), and that case gets one more one below.
  function automatic logic [19:0] magnitude_code(input logic signed [19:0] value);
    logic [19:0] ones;
    logic        run;
    ones = value ^ {20{value[19]}};
    run = value[19] & ~|(ones[19:1] & ~ones[18:0]);
    return ones | ({ones[18:0], 1'b1} & {20{run}});
  endfunction

  logic [4:0]         s_length;
  logic [4:0]         s_length_q;
  logic signed [19:0] s_re_q;
  logic signed [19:0] s_im_q;
  logic signed [16:0] t_re_s1;
  logic signed [16:0] t_im_s1;
  logic [4:0]         trace_s1;
  logic [4:0]         exponent_s1;

  jma_bitlen #(
    .BITS (20)
  ) u_s_length (
    .value  (magnitude_code(s_re) | magnitude_code(s_im)),
    .length (s_length)
  );

  always_ff @(posedge clk) begin
    s_length_q <= s_length;
    s_re_q <= s_re;
    s_im_q <= s_im;
    t_re_s1 <= t_re_wait_q[AT_S-AT_TOP-1];
    t_im_s1 <= t_im_wait_q[AT_S-AT_TOP-1];
    trace_s1 <= trace_wait_q[AT_S-AT_TOP-1];
    exponent_s1 <= exponent_wait_q[AT_S-AT_DISC-1];
  end

  // top = max(top_t, top_s + s_exponent), with s_exponent = m + g - 6.
  // Both shifts are right shifts of the 16-bit-raised values. The shift
  // of s is at most 45, and it goes below 0 only for s = 0, which any
  // shift leaves at 0, so it is not clamped.
  logic signed [7:0]  trace_top;
  logic signed [7:0]  s_exponent;
  logic signed [7:0]  s_top;
  logic signed [7:0]  scale_top;
  logic signed [7:0]  trace_drop;
  logic [5:0]         t_shift_q;
  logic [5:0]         s_shift_q;
  logic signed [19:0] s_re_d;
  logic signed [19:0] s_im_d;
  logic signed [16:0] t_re_s2;
  logic signed [16:0] t_im_s2;

  assign trace_top = $signed({3'b000, trace_s1});
  assign s_exponent = $signed({3'b000, exponent_s1}) - 8'sd6;
  assign s_top = (s_length_q == 5'd0) ? 8'sd0 : $signed({3'b000, s_length_q}) + s_exponent;
  assign scale_top = (s_top > trace_top) ? s_top : trace_top;
  assign trace_drop = (trace_top > 8'sd16) ? trace_top - 8'sd16 : 8'sd0;

  always_ff @(posedge clk) begin
    t_shift_q <= 6'(scale_top - trace_drop);
    s_shift_q <= 6'(scale_top - s_exponent);
    s_re_d <= s_re_q;
    s_im_d <= s_im_q;
    t_re_s2 <= t_re_s1;
    t_im_s2 <= t_im_s1;
  end

  logic signed [32:0] t_re_raised;
  logic signed [32:0] t_im_raised;
  logic signed [35:0] s_re_raised;
  logic signed [35:0] s_im_raised;
  logic signed [16:0] t_re_scaled_q;
  logic signed [16:0] t_im_scaled_q;
  logic signed [16:0] s_re_scaled_q;
  logic signed [16:0] s_im_scaled_q;

  assign t_re_raised = {t_re_s2, 16'd0};
  assign t_im_raised = {t_im_s2, 16'd0};
  assign s_re_raised = {s_re_d, 16'd0};
  assign s_im_raised = {s_im_d, 16'd0};

  always_ff @(posedge clk) begin
    t_re_scaled_q <= 17'(t_re_raised >>> t_shift_q);
    t_im_scaled_q <= 17'(t_im_raised >>> t_shift_q);
    s_re_scaled_q <= 17'(s_re_raised >>> s_shift_q);
    s_im_scaled_q <= 17'(s_im_raised >>> s_shift_q);
  end

  // ----------------------------------------------------------------------
  // (t + s) conj(t - s), cycles AT_SCALED + 2 and AT_SCALED + 3
  // ----------------------------------------------------------------------

  logic signed [34:0] trace_square;
  logic signed [34:0] root_square;
  logic signed [35:0] phase_y;

  // |t|^2 and |s|^2, apart for the same reason as the discriminant
  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (17),
    .B_BITS (17),
    .NEGATE (2'b00),
    .P_BITS (35)
  ) u_trace_square (
    .clk    (clk),
    .enable (1'b1),
    .a      ({t_im_scaled_q, t_re_scaled_q}),
    .b      ({t_im_scaled_q, t_re_scaled_q}),
    .p      (trace_square)
  );

  jma_booth_mult #(
    .TERMS  (2),
    .A_BITS (17),
    .B_BITS (17),
    .NEGATE (2'b00),
    .P_BITS (35)
  ) u_root_square (
    .clk    (clk),
    .enable (1'b1),
    .a      ({s_im_scaled_q, s_re_scaled_q}),
    .b      ({s_im_scaled_q, s_re_scaled_q}),
    .p      (root_square)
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

  logic signed [34:0] phase_x;
  logic signed [34:0] phase_x_negated;
  logic [35:0]        xy_or_q;
  logic signed [34:0] phase_x_q;
  logic signed [35:0] phase_y_q;

  assign phase_x = trace_square - root_square;
  assign phase_x_negated = root_square - trace_square;

  always_ff @(posedge clk) begin
    xy_or_q <= 36'($unsigned(phase_x[34] ? phase_x_negated : phase_x)) | $unsigned(phase_y[35] ? -phase_y : phase_y);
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

  // pair is low for a bin without a previous bin in its pass, and it
  // comes with the last cycle, not with the bin.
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
