// ----------------------------------------------------------------------
// jma_pkg.sv   Shared widths and latencies of pennar-jma
// ----------------------------------------------------------------------

package jma_pkg;

  // Stream widths
  localparam int TAP_BITS   = 10;
  localparam int TAP_SETS   = 4;
  localparam int TAPS       = 32;
  localparam int POINTS     = 64;
  localparam int BIN_BITS   = 14;
  localparam int SC_BITS    = 4;
  localparam int SEQ_BITS   = 16;
  localparam int RES_BITS   = 64;

  // Jones and fit results
  localparam int DET_BITS   = 22;
  localparam int FROB_BITS  = 22;
  localparam int PHASE_BITS = 16;
  localparam int LOG_BITS   = 16;
  localparam int UNWRAP_BITS = 24;

  // Latencies in clk cycles, input to output
  localparam int FFT_LATENCY   = 76;
  localparam int JONES_LATENCY = 55;
  localparam int JONES_EARLY_LATENCY = 9;
  localparam int FIT_LATENCY   = 15;
  localparam int CORDIC_VECTOR_LATENCY = 9;
  localparam int CORDIC_ROTATE_ITERATIONS = 1;
  localparam int CORDIC_ROTATE_LATENCY = (15 + CORDIC_ROTATE_ITERATIONS - 1) / CORDIC_ROTATE_ITERATIONS;
  localparam int ISQRT_DIGITS = 3;
  function automatic int isqrt_latency(int bits); return ((bits + 1) / 2 + ISQRT_DIGITS - 1) / ISQRT_DIGITS; endfunction
  localparam int LOG2_LATENCY = 1;
  localparam int JONES_DET_LATENCY = 2;

  // Register port
  localparam int REG_ADDR_BITS = 10;
  localparam int REG_DATA_BITS = 32;

  // Summary FIFO
  localparam int FIFO_BEATS = 32;

endpackage
