# ----------------------------------------------------------------------
# reset_check.patch            ID version 2 in the four-state reset check
# ----------------------------------------------------------------------

--- a/tests/reset/genk_reset_xcheck_tb.sv
+++ b/tests/reset/genk_reset_xcheck_tb.sv
@@ -24,7 +24,7 @@
   // AMB_TIMEOUT, ID, and the snapshot copies STAT[0][6] and STAT[7][8]
   localparam int          READS = 6;
   localparam logic [15:0] READ_ADDRESS [READS] = '{16'h0001, 16'h0002, 16'h0004, 16'h0000,      16'h0106, 16'h0178};
-  localparam logic [31:0] READ_VALUE   [READS] = '{32'h0,    32'h0,    32'd1024,  32'h4754_010F, 32'h0,    32'h0};
+  localparam logic [31:0] READ_VALUE   [READS] = '{32'h0,    32'h0,    32'd1024,  32'h4754_020F, 32'h0,    32'h0};
 
   // ----------------------------------------------------------------------
   // Design under test
