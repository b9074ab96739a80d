// ----------------------------------------------------------------------
// jma_tb_pkg.sv   Testbench types, field checks and alarm rule
// ----------------------------------------------------------------------

package jma_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ======================================================================
  // Vector files
  // ======================================================================

  localparam int MAX_CASES    = 256;
  localparam int MAX_BEATS    = 48;
  localparam int CASE_WORDS   = 8;
  localparam int BIN_WORDS    = 128;
  localparam int HEADER_WORDS = 8;

  localparam int GROUP_WORKLOAD  = 0;
  localparam int GROUP_RANDOM    = 1;
  localparam int GROUP_MALFORMED = 2;
  localparam int GROUP_DIRECTED  = 3;

  // ======================================================================
  // Register map
  // ======================================================================

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_THR_PDL     = 10'h001;
  localparam logic [9:0] ADDR_THR_DGD     = 10'h002;
  localparam logic [9:0] ADDR_THR_DISP    = 10'h003;
  localparam logic [9:0] ADDR_THR_NARROW  = 10'h004;
  localparam logic [9:0] ADDR_STEP        = 10'h005;
  localparam logic [9:0] ADDR_CAP_CTRL    = 10'h006;
  localparam logic [9:0] ADDR_CAP_STATUS  = 10'h007;
  localparam logic [9:0] ADDR_ALARM       = 10'h008;
  localparam logic [9:0] ADDR_COUNT_ALL   = 10'h009;
  localparam logic [9:0] ADDR_COUNT_FLAG  = 10'h00A;
  localparam logic [9:0] ADDR_WINDOW      = 10'h200;
  localparam int         REGISTERS        = 11;

  localparam logic [31:0] RESET_THR_PDL    = 32'h0000_0600;
  localparam logic [31:0] RESET_THR_DGD    = 32'h0000_0400;
  localparam logic [31:0] RESET_THR_DISP   = 32'h0010_0000;
  localparam logic [31:0] RESET_THR_NARROW = 32'h0010_0000;
  localparam logic [31:0] RESET_STEP       = 32'h0000_8000;

  localparam logic [31:0] CAP_ARM = 32'h0000_0100;

  // Writable bits of each register, 0 for read-only ones
  function automatic logic [31:0] write_mask(logic [9:0] addr);
    case (addr)
      ADDR_THR_PDL, ADDR_THR_DGD, ADDR_STEP: return 32'h0000_FFFF;
      ADDR_THR_DISP, ADDR_THR_NARROW:        return 32'hFFFF_FFFF;
      ADDR_CAP_CTRL:                         return 32'h0000_010F;
      default:                               return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(logic [9:0] addr, int pipes);
    case (addr)
      ADDR_ID:         return {16'h4A4D, 8'h01, 5'd0, 3'(pipes)};
      ADDR_THR_PDL:    return RESET_THR_PDL;
      ADDR_THR_DGD:    return RESET_THR_DGD;
      ADDR_THR_DISP:   return RESET_THR_DISP;
      ADDR_THR_NARROW: return RESET_THR_NARROW;
      ADDR_STEP:       return RESET_STEP;
      default:         return 32'h0;
    endcase
  endfunction

  // ======================================================================
  // Scoreboard records
  // ======================================================================

  typedef struct {
    int          case_index;
    logic [3:0]  sc;
    logic [15:0] seq;
    longint      t_first;
    longint      t_last;
  } snapshot_t;

  // Register values in force from one write to the next
  typedef struct {
    logic [15:0] pdl;
    logic [15:0] dgd;
    logic [31:0] disp;
    logic [31:0] narrow;
    logic [15:0] step;
    longint      began;
    longint      acked;
  } epoch_t;

  localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

  // ======================================================================
  // Random numbers
  // ======================================================================

  // xorshift64, so that every simulator draws the same sequence for a seed
  function automatic logic [63:0] next_state(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    return x;
  endfunction

  function automatic logic [31:0] state_value(logic [63:0] state);
    logic [63:0] product;
    product = state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic logic [63:0] seed_state(int seed, int stream);
    logic [63:0] z;
    z = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'(stream + 1) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return (z == 0) ? 64'h1 : z;
  endfunction

  // ======================================================================
  // Alarm rule
  // ======================================================================

  // |c2| is taken in 33 bits, as the model does, so c2 = -2^31 exceeds every 32-bit threshold
  function automatic logic [3:0] alarms_of(logic [255:0] summary, epoch_t thresholds);
    logic [3:0]         bits;
    logic [15:0]        pdl_max;
    logic [15:0]        dgd_max;
    logic signed [32:0] c2;
    logic signed [32:0] n2;
    logic [32:0]        magnitude;
    pdl_max = summary[47:32];
    dgd_max = summary[64 +: 16];
    c2      = 33'(signed'(summary[128 + 32 +: 32]));
    n2      = 33'(signed'(summary[192 +: 32]));
    bits[0] = pdl_max > thresholds.pdl;
    bits[1] = dgd_max > thresholds.dgd;
    magnitude = (c2 < 0) ? 33'(-c2) : 33'(c2);
    bits[2] = magnitude > {1'b0, thresholds.disp};
    magnitude = 33'(-n2);
    bits[3] = (n2 < 0) && (magnitude > {1'b0, thresholds.narrow});
    return bits;
  endfunction

  // ======================================================================
  // Threshold bit reach
  // ======================================================================

  localparam int THRESHOLD_FIELDS = 4;

  // PDL and DGD thresholds are 16 bits wide, dispersion and narrowing 32
  function automatic int threshold_width(int field);
    return (field < 2) ? 16 : 32;
  endfunction

  function automatic logic [63:0] reach_mask(int field);
    logic [31:0] bits;
    bits = (threshold_width(field) == 32) ? 32'hFFFF_FFFF : 32'h0000_FFFF;
    return {bits, bits};
  endfunction

  // The summary value that a field's threshold is compared with, 0 where no threshold can raise the alarm
  function automatic logic [32:0] compared_value(logic [255:0] summary, int field);
    logic signed [32:0] c2;
    logic signed [32:0] n2;
    c2 = 33'(signed'(summary[128 + 32 +: 32]));
    n2 = 33'(signed'(summary[192 +: 32]));
    case (field)
      0:       return 33'(summary[47:32]);
      1:       return 33'(summary[64 +: 16]);
      2:       return (c2 < 0) ? 33'(-c2) : 33'(c2);
      default: return (n2 < 0) ? 33'(-n2) : 33'd0;
    endcase
  endfunction

  // Threshold bits that would change the alarm if stuck: [31:0] stuck at 0, [63:32] stuck at 1
  function automatic logic [63:0] threshold_reach(logic [32:0] value, logic [31:0] threshold, int field);
    logic [63:0] reach;
    logic        alarm;
    reach = '0;
    alarm = value > 33'(threshold);
    for (int b = 0; b < threshold_width(field); b++) begin
      reach[b]      = alarm != (value > 33'(threshold & ~(32'(1) << b)));
      reach[32 + b] = alarm != (value > 33'(threshold | (32'(1) << b)));
    end
    return reach;
  endfunction

  // Of the thresholds next to the value (multiples of a power of two just at or above it, and just
  // below such a multiple under it), the one whose reach adds most to `reached`
  function automatic int best_threshold(logic [32:0] value, int field, logic [63:0] reached,
                                        output logic [31:0] threshold);
    logic [33:0] limit;
    logic [33:0] low_bits;
    logic [33:0] candidate [2];
    logic [63:0] reach;
    int          gain;
    int          best;
    best      = -1;
    threshold = '0;
    limit     = 34'(1) << threshold_width(field);
    if (value == 0)
      return 0;
    for (int j = 0; j < threshold_width(field); j++) begin
      low_bits     = (34'(1) << j) - 34'd1;
      candidate[0] = ((34'(value) - 34'd1) | low_bits) + 34'd1;
      candidate[1] = (34'(value) & ~low_bits) - 34'd1;
      foreach (candidate[c]) begin
        if (candidate[c] >= limit)
          continue;
        reach = threshold_reach(value, 32'(candidate[c]), field);
        gain  = $countones(reach & ~reached);
        if (gain > best) begin
          best      = gain;
          threshold = 32'(candidate[c]);
        end
      end
    end
    return (best < 0) ? 0 : best;
  endfunction

  // ======================================================================
  // Field reports
  // ======================================================================

  function automatic string field_diff(string name, logic [63:0] want, logic [63:0] got);
    if (want === got)
      return "";
    return $sformatf(" %s want %0h got %0h;", name, want, got);
  endfunction

  function automatic string summary_diff(logic [255:0] want, logic [255:0] got);
    string text;
    text = "";
    text = {text, field_diff("sc",       64'(want[3:0]),         64'(got[3:0]))};
    text = {text, field_diff("seq",      64'(want[19:4]),        64'(got[19:4]))};
    text = {text, field_diff("long",     64'(want[20]),          64'(got[20]))};
    text = {text, field_diff("short",    64'(want[21]),          64'(got[21]))};
    text = {text, field_diff("id",       64'(want[22]),          64'(got[22]))};
    text = {text, field_diff("captured", 64'(want[23]),          64'(got[23]))};
    text = {text, field_diff("alarms",   64'(want[27:24]),       64'(got[27:24]))};
    text = {text, field_diff("beat0[31:28]", 64'(want[31:28]),   64'(got[31:28]))};
    text = {text, field_diff("pdl_max",  64'(want[47:32]),       64'(got[47:32]))};
    text = {text, field_diff("pdl_mean", 64'(want[63:48]),       64'(got[63:48]))};
    text = {text, field_diff("dgd_max",  64'(want[79:64]),       64'(got[79:64]))};
    text = {text, field_diff("dgd_mean", 64'(want[95:80]),       64'(got[95:80]))};
    text = {text, field_diff("beat1[63:32]", 64'(want[127:96]),  64'(got[127:96]))};
    text = {text, field_diff("c1",       64'(want[159:128]),     64'(got[159:128]))};
    text = {text, field_diff("c2",       64'(want[191:160]),     64'(got[191:160]))};
    text = {text, field_diff("n2",       64'(want[223:192]),     64'(got[223:192]))};
    text = {text, field_diff("ld_mean",  64'(want[239:224]),     64'(got[239:224]))};
    text = {text, field_diff("beat3[63:48]", 64'(want[255:240]), 64'(got[255:240]))};
    return text;
  endfunction

  // One 32-bit half of a capture word, named by its fields
  function automatic string word_diff(bit sram, bit half, logic [31:0] want, logic [31:0] got);
    string text;
    text = "";
    case ({sram, half})
      2'b00: begin
        text = {text, field_diff("phi", 64'(want[15:0]), 64'(got[15:0]))};
        text = {text, field_diff("ld", 64'(want[31:16]), 64'(got[31:16]))};
      end
      2'b01: begin
        text = {text, field_diff("u", 64'(want[23:0]), 64'(got[23:0]))};
        text = {text, field_diff("[63:56]", 64'(want[31:24]), 64'(got[31:24]))};
      end
      2'b10: begin
        text = {text, field_diff("pdl", 64'(want[15:0]), 64'(got[15:0]))};
        text = {text, field_diff("dgd", 64'(want[31:16]), 64'(got[31:16]))};
      end
      default:
        text = {text, field_diff("[63:32]", 64'(want), 64'(got))};
    endcase
    return text;
  endfunction

endpackage
