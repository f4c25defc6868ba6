diff -ru a/tb/xbar_model.sv b/tb/xbar_model.sv
--- a/tb/xbar_model.sv
+++ b/tb/xbar_model.sv
@@ -13,6 +13,7 @@
   localparam int MARGIN  = 2;                   // edges of slack on register-side timing
   localparam int FIRST_BEAT = DEPTH + 11;       // engine 0, beat 0 of frame 0
   localparam int DLOG    = 8;                   // delay changes kept per slice
+  localparam bit [31:0] ID_VALUE = {16'h5842, 8'h02, 8'(DEPTH)};   // version 0x02
 
   // ADDRESS DECODE
   typedef enum int {R_ID, R_CONTROL, R_STATUS, R_COMMIT, R_SNAPSHOT,
@@ -665,7 +666,7 @@
           else
             dcode[g][idx] = int'(a.wdata[3:0]);
         end
-        R_UNUSED: flags[3] = 1;
+        R_ID, R_STATUS, R_SNAPSHOT, R_ACTIVE, R_UNUSED: flags[3] = 1;
         default: ;
       endcase
     endfunction
@@ -679,8 +680,8 @@
       what = $sformatf("read of 0x%03h returned 0x%08h", a.addr, rdata);
       case (kind)
         R_ID:
-          if (rdata !== `XBAR_ID_VALUE)
-            fail($sformatf("%s, expected ID 0x%08h", what, `XBAR_ID_VALUE));
+          if (rdata !== ID_VALUE)
+            fail($sformatf("%s, expected ID 0x%08h", what, ID_VALUE));
         R_CONTROL:
           if (rdata !== 0)
             fail($sformatf("%s, expected 0 from CONTROL", what));
diff -ru a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -99,6 +99,7 @@
   int    shadow_limit;
   int    reset_extra;               // the port sees the adc_clk domain ready some cycles after edge 0
   int    accesses;
+  int    ack_pulses;
   int    cut_reg;
   int    cut_adc;
   int    adc_resets;
@@ -198,6 +199,7 @@
     host_cur = null;
     g_edge = 0;
     accesses = 0;
+    ack_pulses = 0;
     cut_reg = 0;
     cut_adc = 0;
     adc_resets = 0;
@@ -428,6 +430,8 @@
     if (model.rdata_known && rdata !== last_seen_rdata && !(host_cur != null && !host_cur.write))
       model.fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h with no read under way", last_seen_rdata, rdata));
     last_seen_rdata = rdata;
+    if (ack === 1'b1)
+      ack_pulses++;
     if (reg_armed) begin
       if (ack !== 1'b0 && ack !== 1'b1)
         model.fail("reg_ack is unknown");
@@ -1033,6 +1037,8 @@
     wr(`XBAR_ADDR_CONTROL, 2);
     rd(`XBAR_ADDR_SNAPSHOT);
     wait_frames(3);
+
+    read_only_adc_reset();
   endtask
 
   // REG_CLK RESET
@@ -1175,6 +1181,8 @@
     read_top();
     rd(delay_addr(0, 4));
     wait_frames(2);
+
+    read_only_reg_reset();
   endtask
 
   // COLLISIONS
@@ -1204,7 +1212,7 @@
         rd(delay_addr(g, k));
     end
 
-    // read-only registers ignore writes and raise no flag
+    // read-only registers ignore writes and set STATUS[3]
     wr(`XBAR_ADDR_ID, 32'h1234_5678);
     wr(`XBAR_ADDR_STATUS, 32'hffff_ffff);
     wr(`XBAR_ADDR_SNAPSHOT, 32'h0000_00ff);
@@ -1298,6 +1306,185 @@
     wait_quiet();
     read_config_sample(6);
     wait_frames(2);
+
+    read_only_idle();
+    read_only_traffic();
+  endtask
+
+  // READ-ONLY REGISTERS
+  // ID, STATUS, SNAPSHOT, then an ACTIVE entry of groups 0 to 3.
+  function automatic bit [11:0] read_only_addr(int pick);
+    case (pick)
+      0: return `XBAR_ADDR_ID;
+      1: return `XBAR_ADDR_STATUS;
+      2: return `XBAR_ADDR_SNAPSHOT;
+      default: return active_addr(pick - 3, rng.below(SLOTS));
+    endcase
+  endfunction
+
+  // An ACTIVE write takes a slice that is neither the active nor the shadow entry, so a
+  // write that leaked into either bank would show on the read-back.
+  function automatic bit [31:0] read_only_data(bit [11:0] addr);
+    int g, s;
+    bit [31:0] data = rng.next();
+    if (decode(addr, g, s) == R_ACTIVE)
+      do
+        data[4:0] = 5'(rng.below(SLICES));
+      while (data[4:0] == model.active_slice(g, s) || data[4:0] == model.shadow[g][s]);
+    return data;
+  endfunction
+
+  // The bus idles after the acknowledge, so a second one would find no access.
+  task automatic read_only_write(bit [11:0] addr, bit [31:0] wdata);
+    int seen = ack_pulses;
+    wr(addr, wdata);
+    wait_reg(3);
+    if (ack_pulses != seen + 1)
+      model.fail($sformatf("write to read-only 0x%03h gave %0d acknowledges", addr, ack_pulses - seen));
+  endtask
+
+  task automatic read_back(bit [11:0] addr);
+    int g, s;
+    rd(addr);
+    if (decode(addr, g, s) == R_ACTIVE)
+      rd(shadow_addr(g, s));
+  endtask
+
+  task automatic check_read_only(bit [11:0] addr, bit [31:0] wdata);
+    rd(addr);
+    read_only_write(addr, wdata);
+    rd(`XBAR_ADDR_STATUS);
+    read_back(addr);
+    wr(`XBAR_ADDR_CONTROL, 1);
+    rd(`XBAR_ADDR_STATUS);
+  endtask
+
+  task automatic read_only_idle();
+    // every read-only register, each write judged alone
+    wr(`XBAR_ADDR_CONTROL, 1);
+    check_read_only(`XBAR_ADDR_ID, 32'hffff_ffff);
+    check_read_only(`XBAR_ADDR_ID, 32'h0000_0000);
+    check_read_only(`XBAR_ADDR_STATUS, 32'hffff_ffff);
+    wr(`XBAR_ADDR_CONTROL, 2);
+    check_read_only(`XBAR_ADDR_SNAPSHOT, 32'hffff_ffff);
+    check_read_only(`XBAR_ADDR_SNAPSHOT, 32'h0000_0000);
+    for (int g = 0; g < 4; g++)
+      for (int s = 0; s < SLOTS; s++)
+        check_read_only(active_addr(g, s), read_only_data(active_addr(g, s)));
+
+    // a STATUS write keeps the other flags
+    wr(shadow_addr(2, 9), 26 + rng.below(6));
+    wr(delay_addr(2, 9), DEPTH + 1 + rng.below(15 - DEPTH));
+    check_read_only(`XBAR_ADDR_STATUS, 32'h0000_0000);
+
+    // reads, and writes to CONTROL and the writable registers, leave STATUS[3] clear
+    rd(`XBAR_ADDR_ID);
+    rd(`XBAR_ADDR_SNAPSHOT);
+    rd(active_addr(rng.below(4), rng.below(SLOTS)));
+    rd(`XBAR_ADDR_CONTROL);
+    rd(`XBAR_ADDR_STATUS);
+    wr(`XBAR_ADDR_CONTROL, 2);
+    wr(`XBAR_ADDR_COMMIT, 0);
+    set_shadow(1, 4, model.shadow[1][4]);
+    set_delay(1, 4, model.dcode[1][4]);
+    rd(`XBAR_ADDR_STATUS);
+    rd(`XBAR_ADDR_STATUS);
+  endtask
+
+  // Each write follows a commit, so at this clock ratio it often meets the pending swap,
+  // and an ACTIVE write goes to the slot being swapped.
+  task automatic read_only_traffic();
+    for (int trial = 0; trial < 21; trial++) begin
+      int pick = trial % 7;
+      int g = pick < 3 ? rng.below(4) : pick - 3;
+      int s = rng.below(SLOTS);
+      int k = rng.below(SLICES);
+      bit [11:0] addr = pick < 3 ? read_only_addr(pick) : active_addr(g, s);
+      set_delay(g, k, rng.below(DEPTH + 1));
+      set_shadow(g, s, (model.shadow[g][s] + 1 + rng.below(SPARE)) % SLICES);
+      if (trial % 3 == 0)
+        wr(delay_addr(g, k), DEPTH + 1);
+      wait_adc(rng.below(32));
+      commit();
+      read_only_write(addr, read_only_data(addr));
+      rd(`XBAR_ADDR_STATUS);
+      read_back(addr);
+      wr(`XBAR_ADDR_CONTROL, trial % 2 == 0 ? 1 : 3);
+      rd(`XBAR_ADDR_STATUS);
+      wait_quiet();
+      rd(active_addr(g, s));
+      if (pick == 2)
+        rd(`XBAR_ADDR_SNAPSHOT);
+    end
+    wait_frames(2);
+  endtask
+
+  // In the first cycle after the reset ends, as the last access before a reset, and cut
+  // by a reset at phases spread over the handshake.
+  task automatic read_only_adc_reset();
+    access a;
+    for (int pick = 0; pick < 7; pick++) begin
+      bit [11:0] addr = read_only_addr(pick);
+      adc_reset_on();
+      wait_reg(2 + rng.below(4));
+      adc_reset_off();
+      read_only_write(addr, read_only_data(addr));
+      wait_live();
+      rd(`XBAR_ADDR_STATUS);
+      read_back(addr);
+
+      read_only_write(addr, read_only_data(addr));
+      wait_adc(rng.below(32));
+      adc_reset_pulse(adc_ns * (2 + rng.below(12)));
+      wait_live();
+      rd(`XBAR_ADDR_STATUS);
+
+      a = post(1, addr, read_only_data(addr));
+      wait_presented(a);
+      #(reg_ns * (0.45 + 0.8 * pick));
+      adc_reset_pulse(adc_ns * (2 + rng.below(12)));
+      finish_access(a);
+      wait_live();
+      rd(`XBAR_ADDR_STATUS);
+      read_back(addr);
+    end
+    wait_frames(2);
+  endtask
+
+  // In the first cycle after the reset ends, held across it, and cut by it more than a
+  // cycle after acceptance.
+  task automatic read_only_reg_reset();
+    access a;
+    wr(`XBAR_ADDR_CONTROL, 1);
+    for (int pick = 0; pick < 7; pick++) begin
+      bit [11:0] addr = read_only_addr(pick);
+      rd(addr);
+      reg_reset_on(1);
+      wait_reg(3);
+      reg_reset_off();
+      read_only_write(addr, read_only_data(addr));
+      rd(`XBAR_ADDR_STATUS);
+      read_back(addr);
+      wr(`XBAR_ADDR_CONTROL, 1);
+
+      reg_reset_on(1);
+      wait_reg(2);
+      a = post(1, addr, read_only_data(addr));
+      wait_reg(4);
+      reg_reset_off();
+      finish_access(a);
+      rd(`XBAR_ADDR_STATUS);
+      wr(`XBAR_ADDR_CONTROL, 1);
+
+      wait_reg(10);
+      a = post(1, addr, read_only_data(addr));
+      reg_reset_case(a, reg_ns * (1.3 + 0.1 * pick));
+      rd(`XBAR_ADDR_STATUS);
+      read_back(addr);
+      wr(`XBAR_ADDR_CONTROL, 1);
+      rd(`XBAR_ADDR_STATUS);
+    end
+    wait_frames(2);
   endtask
 
   // MIXED
