diff -ru a/rtl/reg_block.v b/rtl/reg_block.v
--- a/rtl/reg_block.v
+++ b/rtl/reg_block.v
@@ -15,6 +15,7 @@
   output reg [31:0] read_data,      // held for reg_clk until the next read
   input             swap_pending,
   input             swap_busy,
+  input             swap_now,       // a map swap is made at this edge
   input      [31:0] frame_count,
   output            commit,
   output reg [3:0]  cfg_write,
@@ -175,6 +176,19 @@
       sticky <= sticky | {flag_unused || flag_read_only, flag_delay, flag_map};
   end
 
+  // SWAP FLAG
+  // Set on the edge that makes a map swap, the one at which swap_pending falls, so that no
+  // read after a made swap shows both STATUS[0] and STATUS[4] at 0. A clear on that edge
+  // leaves it set.
+  reg swap_made;
+
+  always @(posedge adc_clk) begin
+    if (!rst_n)
+      swap_made <= 1'b0;
+    else
+      swap_made <= swap_now || (swap_made && !clear_sticky);
+  end
+
   // SNAPSHOT
   wire take_snapshot = execute && access_write && is_control && access_wdata[1];
   wire snapshot_enable = !rst_n || take_snapshot;
@@ -214,7 +228,7 @@
     else if (is_id)
       read_value = `XBAR_ID_VALUE;
     else if (is_status)
-      read_value = {28'd0, sticky, swap_pending};
+      read_value = {27'd0, swap_made, sticky, swap_pending};
     else if (is_commit)
       read_value = {31'd0, swap_pending};
     else if (is_snapshot)
diff -ru a/rtl/top_frame_timer.v b/rtl/top_frame_timer.v
--- a/rtl/top_frame_timer.v
+++ b/rtl/top_frame_timer.v
@@ -12,6 +12,7 @@
   output            swap_busy,      // shadow writes must wait
   output reg [31:0] frame_count,
   output reg [3:0]  map_swap,       // one copy per group
+  output            swap_now,       // the edge that loads map_swap, for the sticky swap flag
   output reg        frame_start
 );
 
@@ -67,7 +68,7 @@
   // A commit made at the edge that loads map_swap still joins this frame's swap, so only
   // commits from the row 30 edge on wait for the next frame.
   wire swap_request = swap_pending || commit;
-  wire swap_now = swap_request && row == ROW_SWAP;
+  assign swap_now = swap_request && row == ROW_SWAP;
 
   always @(posedge adc_clk) begin
     if (!rst_n) begin
diff -ru a/rtl/xbar_defs.vh b/rtl/xbar_defs.vh
--- a/rtl/xbar_defs.vh
+++ b/rtl/xbar_defs.vh
@@ -28,6 +28,6 @@
 `define XBAR_CFG_SHADOW     7'h00     // 25 entries
 `define XBAR_CFG_ACTIVE     7'h20     // 25 entries
 `define XBAR_CFG_DELAY      7'h40     // 26 entries
-`define XBAR_ID_VALUE       {16'h5842, 8'h02, 8'd`XBAR_DEPTH}
+`define XBAR_ID_VALUE       {16'h5842, 8'h03, 8'd`XBAR_DEPTH}
 
 `endif
diff -ru a/rtl/xbar_top.v b/rtl/xbar_top.v
--- a/rtl/xbar_top.v
+++ b/rtl/xbar_top.v
@@ -55,6 +55,7 @@
   wire [31:0]                 frame_count;
   wire                        commit;
   wire                        swap_pending;
+  wire                        swap_now;
   wire                        swap_busy;
   wire                        adc_ready;
   wire                        adc_ack;
@@ -206,6 +207,7 @@
     .swap_busy    (swap_busy),
     .frame_count  (frame_count),
     .map_swap     (map_swap),
+    .swap_now     (swap_now),
     .frame_start  (frame_start)
   );
 
@@ -223,6 +225,7 @@
     .read_data    (adc_read_data),
     .swap_pending (swap_pending),
     .swap_busy    (swap_busy),
+    .swap_now     (swap_now),
     .frame_count  (frame_count),
     .commit       (commit),
     .cfg_write    (cfg_write),
