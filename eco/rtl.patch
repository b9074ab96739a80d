Release 1.1 of pennar_jma: ID version 0x02, COUNT_FLAGGED counts the four alarm bits only.
Applied by make to a copy of the RTL (eco/eco.mk); the frozen 1.0 RTL stays as it is.

--- a/rtl/jma_regs.sv
+++ b/rtl/jma_regs.sv
@@ -51,7 +51,7 @@
   localparam logic [9:0] ADDR_COUNT_ANALYZED = 10'h009;
   localparam logic [9:0] ADDR_COUNT_FLAGGED  = 10'h00A;
 
-  localparam logic [31:0] ID_VALUE = {16'h4A4D, 8'h01, 5'd0, 3'(FFT_PIPES)};
+  localparam logic [31:0] ID_VALUE = {16'h4A4D, 8'h02, 5'd0, 3'(FFT_PIPES)};
 
   // ----------------------------------------------------------------------
   // Port crossing
@@ -268,7 +268,9 @@
       if (sum_written) begin
         count_analyzed <= count_analyzed + 32'd1;
       end
-      if (|alarm_set) begin
+      // Release 1.1: only the four alarm bits count; the framing flags
+      // (long, short, id) still set ALARM but no longer COUNT_FLAGGED
+      if (|alarm_set[3:0]) begin
         count_flagged <= count_flagged + 32'd1;
       end
     end
