// ----------------------------------------------------------------------
// jma_jones.sv   Jones unit: determinant, PDL and DGD per bin
// ----------------------------------------------------------------------

module jma_jones
  import jma_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic [5:0]         in_bin,
  input  logic               in_first,
  input  logic signed [13:0] a_re,
  input  logic signed [13:0] a_im,
  input  logic signed [13:0] b_re,
  input  logic signed [13:0] b_im,
  input  logic signed [13:0] c_re,
  input  logic signed [13:0] c_im,
  input  logic signed [13:0] d_re,
  input  logic signed [13:0] d_im,
  output logic               det_valid,
  output logic [5:0]         det_bin,
  output logic               det_first,
  output logic               det_last,
  output logic signed [21:0] det_re,
  output logic signed [21:0] det_im,
  output logic [15:0]        det_ld,
  output logic               out_valid,
  output logic [5:0]         out_bin,
  output logic               out_first,
  output logic               out_last,
  output logic [15:0]        out_pdl,
  output logic [15:0]        out_dgd,
  output logic               busy
);

  // Mantissas are registered in cycle 2 of a bin, counting in_valid as 0
  localparam int AT_MANTISSA = 2;

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------

  // Order a, b, c, d
  logic signed [13:0] bin_re_q [4];
  logic signed [13:0] bin_im_q [4];
  logic               valid_q;
  logic               first_q;

  always_ff @(posedge clk) begin
    bin_re_q[0] <= a_re;
    bin_im_q[0] <= a_im;
    bin_re_q[1] <= b_re;
    bin_im_q[1] <= b_im;
    bin_re_q[2] <= c_re;
    bin_im_q[2] <= c_im;
    bin_re_q[3] <= d_re;
    bin_im_q[3] <= d_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      first_q <= in_valid & in_first;
    end
  end

  // ----------------------------------------------------------------------
  // Common exponent and 10-bit mantissas
  // ----------------------------------------------------------------------

  // Bit length of |v| without a negation: ~v has the length of -v except
  // where v = -2^k, and that case gets one more one below.
  function automatic logic [13:0] magnitude_code(input logic signed [13:0] value);
    logic [13:0] ones;
    logic        run;
    ones = value ^ {14{value[13]}};
    run = value[13] & ~|(ones[13:1] & ~ones[12:0]);
    return ones | ({ones[12:0], 1'b1} & {14{run}});
  endfunction

  logic [13:0] bin_code;
  logic [2:0]  exponent;

  always_comb begin
    bin_code = '0;
    for (int element = 0; element < 4; element++) begin
      bin_code = bin_code | magnitude_code(bin_re_q[element]) | magnitude_code(bin_im_q[element]);
    end
    if (bin_code[13]) begin
      exponent = 3'd5;
    end else if (bin_code[12]) begin
      exponent = 3'd4;
    end else if (bin_code[11]) begin
      exponent = 3'd3;
    end else if (bin_code[10]) begin
      exponent = 3'd2;
    end else if (bin_code[9]) begin
      exponent = 3'd1;
    end else begin
      exponent = 3'd0;
    end
  end

  // The determinant and norm take one copy and the DGD products the
  // other, which keeps each flop near 26 Booth-row loads. The copies hold
  // the mantissas complemented, so that the QN outputs of the kit's flops
  // drive those loads without an inverter.
  logic [9:0] mantissa_re_n_q     [4];
  logic [9:0] mantissa_im_n_q     [4];
  logic [9:0] dgd_mantissa_re_n_q [4];
  logic [9:0] dgd_mantissa_im_n_q [4];
  logic [2:0] exponent_q;

  always_ff @(posedge clk) begin
    for (int element = 0; element < 4; element++) begin
      mantissa_re_n_q[element] <= ~10'(bin_re_q[element] >>> exponent);
      mantissa_im_n_q[element] <= ~10'(bin_im_q[element] >>> exponent);
      dgd_mantissa_re_n_q[element] <= ~10'(bin_re_q[element] >>> exponent);
      dgd_mantissa_im_n_q[element] <= ~10'(bin_im_q[element] >>> exponent);
    end
    exponent_q <= exponent;
  end

  logic signed [9:0] mantissa_re     [4];
  logic signed [9:0] mantissa_im     [4];
  logic signed [9:0] dgd_mantissa_re [4];
  logic signed [9:0] dgd_mantissa_im [4];

  always_comb begin
    for (int element = 0; element < 4; element++) begin
      mantissa_re[element] = ~mantissa_re_n_q[element];
      mantissa_im[element] = ~mantissa_im_n_q[element];
      dgd_mantissa_re[element] = ~dgd_mantissa_re_n_q[element];
      dgd_mantissa_im[element] = ~dgd_mantissa_im_n_q[element];
    end
  end

  // ----------------------------------------------------------------------
  // Determinant and norm, PDL and log2 |D|
  // ----------------------------------------------------------------------

  logic signed [21:0] product_det_re;
  logic signed [21:0] product_det_im;
  logic [20:0]        norm_upper;
  logic [20:0]        norm_lower;

  jma_jones_det u_det (
    .clk        (clk),
    .a_re       (mantissa_re[0]),
    .a_im       (mantissa_im[0]),
    .b_re       (mantissa_re[1]),
    .b_im       (mantissa_im[1]),
    .c_re       (mantissa_re[2]),
    .c_im       (mantissa_im[2]),
    .d_re       (mantissa_re[3]),
    .d_im       (mantissa_im[3]),
    .det_re     (product_det_re),
    .det_im     (product_det_im),
    .norm_upper (norm_upper),
    .norm_lower (norm_lower)
  );

  jma_jones_pdl #(
    .EARLY_LATENCY (JONES_EARLY_LATENCY - AT_MANTISSA - JONES_DET_LATENCY),
    .LATE_LATENCY  (JONES_LATENCY - AT_MANTISSA - JONES_DET_LATENCY)
  ) u_pdl (
    .clk        (clk),
    .det_re     (product_det_re),
    .det_im     (product_det_im),
    .norm_upper (norm_upper),
    .norm_lower (norm_lower),
    .exponent   (exponent_q),
    .det_re_out (det_re),
    .det_im_out (det_im),
    .ld         (det_ld),
    .pdl        (out_pdl)
  );

  // ----------------------------------------------------------------------
  // DGD of the pair (f-1, f)
  // ----------------------------------------------------------------------

  logic pair;

  jma_jones_dgd u_dgd (
    .clk  (clk),
    .a_re (dgd_mantissa_re[0]),
    .a_im (dgd_mantissa_im[0]),
    .b_re (dgd_mantissa_re[1]),
    .b_im (dgd_mantissa_im[1]),
    .c_re (dgd_mantissa_re[2]),
    .c_im (dgd_mantissa_im[2]),
    .d_re (dgd_mantissa_re[3]),
    .d_im (dgd_mantissa_im[3]),
    .pair (pair),
    .dgd  (out_dgd)
  );

  // ----------------------------------------------------------------------
  // Bin control
  // ----------------------------------------------------------------------

  // A pass is 64 bins without a gap and passes start at least 64 cycles
  // apart, so one pass start at a time is in flight to each bundle. Each
  // bundle counts down from the start of a pass, then counts its bins in
  // pass order. Passes that break this rule fail a_pass_length.
  logic       early_armed_q;
  logic [5:0] early_wait_q;
  logic       early_fire;
  logic [5:0] early_next;
  logic       late_armed_q;
  logic [5:0] late_wait_q;
  logic       late_fire;
  logic [5:0] late_next;

  assign early_fire = early_armed_q & (early_wait_q == '0);
  assign late_fire = late_armed_q & (late_wait_q == '0);
  assign early_next = early_fire ? 6'd32 : det_bin + 6'd1;
  assign late_next = late_fire ? 6'd32 : out_bin + 6'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      early_armed_q <= 1'b0;
      early_wait_q <= '0;
      late_armed_q <= 1'b0;
      late_wait_q <= '0;
    end else begin
      if (first_q) begin
        early_armed_q <= 1'b1;
        early_wait_q <= 6'(JONES_EARLY_LATENCY - 3);
      end else if (early_armed_q) begin
        early_armed_q <= ~early_fire;
        early_wait_q <= early_wait_q - 6'd1;
      end
      if (first_q) begin
        late_armed_q <= 1'b1;
        late_wait_q <= 6'(JONES_LATENCY - 3);
      end else if (late_armed_q) begin
        late_armed_q <= ~late_fire;
        late_wait_q <= late_wait_q - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      det_valid <= 1'b0;
      det_first <= 1'b0;
      det_last <= 1'b0;
      det_bin <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_bin <= '0;
    end else begin
      if (early_fire | det_valid) begin
        det_valid <= early_fire | ~det_last;
        det_first <= early_fire;
        det_last <= early_next == 6'd31;
        det_bin <= early_next;
      end
      if (late_fire | out_valid) begin
        out_valid <= late_fire | ~out_last;
        out_first <= late_fire;
        out_last <= late_next == 6'd31;
        out_bin <= late_next;
      end
    end
  end

  // Bins -32 and -31 have no pair in the pass; pair comes with the cycle
  // in which the DGD output register loads
  assign pair = late_next[5:1] != 5'b10000;

  // ----------------------------------------------------------------------
  // Busy
  // ----------------------------------------------------------------------

  // The incoming bin is included so that the gated clock runs on the edge
  // that takes it. From its input register to its last output a pass
  // keeps the late bundle armed or valid.
  assign busy = in_valid | valid_q | late_armed_q | out_valid;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // verilator lint_off TICKCOUNT

  a_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0) out_valid |-> $past(in_valid, JONES_LATENCY));
  a_early_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                     det_valid |-> $past(in_valid, JONES_EARLY_LATENCY));
  a_first_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                     out_first |-> $past(in_valid && in_first, JONES_LATENCY));
  a_early_first_latency : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                           det_first |-> $past(in_valid && in_first, JONES_EARLY_LATENCY));
  a_first_bin : assert property (@(posedge clk) disable iff (rst !== 1'b0) in_valid && in_first |-> in_bin == 6'd32);
  a_pass_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                  in_valid && !in_first |-> $past(in_valid) && in_bin == 6'($past(in_bin) + 6'd1));
  a_pass_length : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                   $past(in_valid) && $past(in_bin) != 6'd31 |-> in_valid && !in_first);
  // Each bundle counts at least 3 cycles from its pass start and holds
  // one pass start at a time
  a_tracker_range : assert property (@(posedge clk) disable iff (rst !== 1'b0) JONES_EARLY_LATENCY >= 3 && JONES_LATENCY < 64);

  // verilator lint_on TICKCOUNT

endmodule
