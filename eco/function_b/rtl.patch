# ----------------------------------------------------------------------
# rtl.patch                    Count-0 test and ID version 2
# ----------------------------------------------------------------------

--- a/rtl/strip/genk_qualifier.sv
+++ b/rtl/strip/genk_qualifier.sv
@@ -109,7 +109,7 @@
     end
 
     assign threshold     = copy_data[lookup_address[BYTE_BITS-1:0]*COUNT_BITS +: COUNT_BITS];
-    assign qualify[lane] = lookup_checked[lane] && (lookup_count >= threshold);
+    assign qualify[lane] = lookup_checked[lane] && (lookup_count != '0) && (lookup_count >= threshold);
 
     // Gated by the checked flag rather than the result, which would hang
     // the clock gate on the memory output
--- a/rtl/top/genk_reg_block.sv
+++ b/rtl/top/genk_reg_block.sv
@@ -62,7 +62,7 @@
   localparam logic [15:0] ADDR_PART_QUOTA   = 16'h0048;
   localparam logic [15:0] ADDR_STAT         = 16'h0100;
 
-  localparam logic [31:0] ID_VALUE          = {16'h4754, 8'h01, 8'(NUM_BREAKPOINTS)};
+  localparam logic [31:0] ID_VALUE          = {16'h4754, 8'h02, 8'(NUM_BREAKPOINTS)};
 
   localparam logic [2:0]  RESET_SHIFT       = 3'd3;
   localparam logic [15:0] RESET_AMB_TIMEOUT = 16'd1024;
