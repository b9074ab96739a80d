// ----------------------------------------------------------------------
// jma_fit_moments.sv   Moment sums of unwrapped phase and log-amplitude
// ----------------------------------------------------------------------

module jma_fit_moments (
  input  logic               clk,
  input  logic               rst,
  input  logic               bin_valid,
  input  logic               bin_last,
  input  logic [5:0]         bin,
  input  logic signed [23:0] unwrap,
  input  logic [15:0]        ld,
  output logic               sums_valid,
  output logic signed [27:0] s0,
  output logic signed [31:0] s1,
  output logic signed [36:0] s2,
  output logic [22:0]        p0,
  output logic [31:0]        p2,
  output logic               busy
);

  localparam logic [5:0] BIN_NYQUIST = 6'd32;
  localparam logic [5:0] BIN_FIRST   = 6'd33;

  // ----------------------------------------------------------------------
  // Bin index and its square
  // ----------------------------------------------------------------------

  // Bins of a pass arrive without gaps, so the square of the next bin is
  // f^2 + 2f + 1. Bin -32 loads 31^2 for the bin that follows it.
  logic signed [5:0] f;
  logic [10:0]       square_q;

  assign f = bin;

  always_ff @(posedge clk) begin
    if (bin == BIN_NYQUIST) begin
      square_q <= 11'd961;
    end else begin
      square_q <= square_q + 11'(signed'({f, 1'b1}));
    end
  end

  // ----------------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------------

  logic signed [29:0] f_unwrap;
  logic signed [34:0] square_unwrap;
  logic signed [27:0] square_ld;

  jma_booth_mult #(
    .A_BITS (24),
    .B_BITS (6),
    .P_BITS (30)
  ) u_mult_f_unwrap (
    .clk    (clk),
    .enable (1'b1),
    .a      (unwrap),
    .b      (f),
    .p      (f_unwrap)
  );

  jma_booth_mult #(
    .A_BITS (24),
    .B_BITS (11),
    .P_BITS (35)
  ) u_mult_square_unwrap (
    .clk    (clk),
    .enable (1'b1),
    .a      (unwrap),
    .b      (square_q),
    .p      (square_unwrap)
  );

  jma_booth_mult #(
    .A_BITS (17),
    .B_BITS (11),
    .P_BITS (28)
  ) u_mult_square_ld (
    .clk    (clk),
    .enable (1'b1),
    .a      ({1'b0, ld}),
    .b      (square_q),
    .p      (square_ld)
  );

  // ----------------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------------

  // take: the bin is in the fit, load: it is bin -31 and starts the sums
  logic       take;
  logic       load;
  logic [1:0] take_q;
  logic [1:0] load_q;
  logic [2:0] last_q;

  assign take = bin_valid && (bin != BIN_NYQUIST);
  assign load = (bin == BIN_FIRST);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q <= '0;
      load_q <= '0;
      last_q <= '0;
    end else begin
      take_q <= {take_q[0], take};
      load_q <= {load_q[0], load};
      last_q <= {last_q[1:0], bin_valid & bin_last};
    end
  end

  // ----------------------------------------------------------------------
  // Sums
  // ----------------------------------------------------------------------

  // S0 and P0 take the bin two cycles ahead of the product sums and are
  // copied once final, because the next pass restarts them two cycles
  // before the product sums are read
  logic signed [27:0] s0_q;
  logic [22:0]        p0_q;
  logic signed [27:0] s0_copy_q;
  logic [22:0]        p0_copy_q;
  logic signed [31:0] s1_q;
  logic signed [36:0] s2_q;
  logic [31:0]        p2_q;

  always_ff @(posedge clk) begin
    if (take) begin
      if (load) begin
        s0_q <= 28'(unwrap);
        p0_q <= 23'(ld);
      end else begin
        s0_q <= s0_q + 28'(unwrap);
        p0_q <= p0_q + 23'(ld);
      end
    end
    if (last_q[0]) begin
      s0_copy_q <= s0_q;
      p0_copy_q <= p0_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take_q[1]) begin
      if (load_q[1]) begin
        s1_q <= 32'(f_unwrap);
        s2_q <= 37'(square_unwrap);
        p2_q <= 32'(square_ld);
      end else begin
        s1_q <= s1_q + 32'(f_unwrap);
        s2_q <= s2_q + 37'(square_unwrap);
        p2_q <= p2_q + 32'(square_ld);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------

  // Every sum holds in the cycle of sums_valid and the cycle after it
  assign sums_valid = last_q[2];
  assign s0 = s0_copy_q;
  assign p0 = p0_copy_q;
  assign s1 = s1_q;
  assign s2 = s2_q;
  assign p2 = p2_q;
  assign busy = |take_q | |last_q;

  // ----------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------

  // A pass shorter than 64 bins would restart the product sums under the solve
  assert property (@(posedge clk) disable iff (rst) sums_valid |-> !(take_q[1] && load_q[1]));

endmodule
