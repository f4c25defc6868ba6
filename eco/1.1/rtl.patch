diff -ru a/rtl/reg_block.v b/rtl/reg_block.v
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -164,6 +164,7 @@
   wire flag_map = execute && access_write && is_shadow && map_refused;
   wire flag_delay = execute && access_write && is_delay && delay_refused;
   wire flag_unused = execute && !is_used;
+  wire flag_read_only = execute && access_write && (is_id || is_status || is_snapshot || is_active);
 
   always @(posedge adc_clk) begin
     if (!rst_n)
@@ -171,7 +172,7 @@
     else if (clear_sticky)
       sticky <= 3'b000;
     else
-      sticky <= sticky | {flag_unused, flag_delay, flag_map};
+      sticky <= sticky | {flag_unused || flag_read_only, flag_delay, flag_map};
   end
 
   // SNAPSHOT
diff -ru a/rtl/xbar_defs.vh b/rtl/xbar_defs.vh
--- a/rtl/xbar_defs.vh
+++ b/rtl/xbar_defs.vh
@@ -28,6 +28,6 @@
 `define XBAR_CFG_SHADOW     7'h00     // 25 entries
 `define XBAR_CFG_ACTIVE     7'h20     // 25 entries
 `define XBAR_CFG_DELAY      7'h40     // 26 entries
-`define XBAR_ID_VALUE       {16'h5842, 8'h01, 8'd`XBAR_DEPTH}
+`define XBAR_ID_VALUE       {16'h5842, 8'h02, 8'd`XBAR_DEPTH}
 
 `endif
