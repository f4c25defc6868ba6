diff -ru a/tb/xbar_model.sv b/tb/xbar_model.sv
--- a/tb/xbar_model.sv
+++ b/tb/xbar_model.sv
@@ -13,7 +13,7 @@
   localparam int MARGIN  = 2;                   // edges of slack on register-side timing
   localparam int FIRST_BEAT = DEPTH + 11;       // engine 0, beat 0 of frame 0
   localparam int DLOG    = 8;                   // delay changes kept per slice
-  localparam bit [31:0] ID_VALUE = {16'h5842, 8'h02, 8'(DEPTH)};   // version 0x02
+  localparam bit [31:0] ID_VALUE = {16'h5842, 8'h03, 8'(DEPTH)};   // version 0x03
 
   // ADDRESS DECODE
   typedef enum int {R_ID, R_CONTROL, R_STATUS, R_COMMIT, R_SNAPSHOT,
@@ -67,6 +67,11 @@
     return DEPTH + 32 * f - 1;
   endfunction
 
+  // Edge at which the top loads map_swap for frame f, ends the pending flag and sets STATUS[4].
+  function automatic int made_edge(int f);
+    return swap_edge(f) - 1;
+  endfunction
+
   // First frame that a commit performed at edge x can reach.
   function automatic int swap_frame(int x);
     int f;
@@ -212,6 +217,8 @@
     bit       shadow_maybe [4][SLOTS];
     int       dcode [4][SLICES];
     bit [3:1] flags;
+    int       clear_lo;     // window of the last CONTROL[0] write
+    int       clear_hi;
     int       snap_lo;
     int       snap_hi;
     bit [31:0] last_rdata;
@@ -292,6 +299,8 @@
         end
       end
       flags = 0;
+      clear_lo = -NEVER;
+      clear_hi = -NEVER;
       snap_lo = 0;
       snap_hi = 0;
       tl_from.delete();
@@ -560,6 +569,36 @@
       return 0;
     endfunction
 
+    // STATUS[4]: could be set for a read performed within [lo, hi]. A swap made on the edge of
+    // the clear keeps the flag.
+    function bit made_possible(int lo, int hi);
+      foreach (commits[i]) begin
+        int first = made_edge(commits[i].s_lo);
+        int last = commits[i].s_hi >= NEVER - 64 ? NEVER : made_edge(commits[i].s_hi);
+        if (first < hi + MARGIN && last >= clear_lo - MARGIN)
+          return 1;
+      end
+      return 0;
+    endfunction
+
+    // STATUS[4]: set at every edge of [lo, hi].
+    function bit made_certain(int lo, int hi);
+      foreach (commits[i]) begin
+        if (commits[i].c_hi != NEVER && commits[i].s_hi < NEVER - 64 &&
+            made_edge(commits[i].s_hi) < lo - MARGIN && made_edge(commits[i].s_lo) >= clear_hi + MARGIN)
+          return 1;
+      end
+      return 0;
+    endfunction
+
+    // A commit performed before [lo, hi] and after the last clear leaves STATUS[0] or STATUS[4] set.
+    function bit swap_owed(int lo);
+      foreach (commits[i])
+        if (commits[i].c_hi != NEVER && commits[i].c_hi < lo && clear_hi < commits[i].c_lo)
+          return 1;
+      return 0;
+    endfunction
+
     // A valid SHADOW write presented while a swap was certainly pending is held until the swap.
     function void held_check(access a);
       foreach (commits[i]) begin
@@ -644,8 +683,11 @@
       kind = decode(a.addr, g, idx);
       case (kind)
         R_CONTROL: begin
-          if (a.wdata[0])
+          if (a.wdata[0]) begin
             flags = 0;
+            clear_lo = a.x_lo;
+            clear_hi = a.x_hi;
+          end
           if (a.wdata[1]) begin
             snap_lo = frame_count(a.x_lo - MARGIN);
             snap_hi = frame_count(a.x_hi + MARGIN);
@@ -688,7 +730,18 @@
         R_STATUS, R_COMMIT: begin
           bit [31:0] fixed;
           fixed = kind == R_STATUS ? {28'd0, flags, 1'b0} : 32'd0;
-          if ((rdata & ~32'd1) !== fixed)
+          if (kind == R_STATUS) begin
+            if ((rdata & ~32'h11) !== fixed)
+              fail($sformatf("%s, expected 0x%08h apart from bits 0 and 4", what, fixed));
+            if (rdata[4] === 1'b1 && !made_possible(a.x_lo, a.x_hi))
+              fail($sformatf("%s: swap flag set with no swap since the last clear", what));
+            if (rdata[4] === 1'b0 && made_certain(a.x_lo, a.x_hi))
+              fail($sformatf("%s: swap flag clear after a swap made since the last clear", what));
+            if (rdata[4] !== 1'b0 && rdata[4] !== 1'b1)
+              fail($sformatf("%s: unknown swap flag", what));
+            if (rdata[0] === 1'b0 && rdata[4] === 1'b0 && swap_owed(a.x_lo))
+              fail($sformatf("%s: neither pending nor made after a commit with no clear since", what));
+          end else if ((rdata & ~32'd1) !== fixed)
             fail($sformatf("%s, expected 0x%08h apart from bit 0", what, fixed));
           if (rdata[0] === 1'b1 && !pend_possible(a.x_lo, a.x_hi))
             fail($sformatf("%s: swap pending with no commit outstanding", what));
diff -ru a/tb/xbar_tb.sv b/tb/xbar_tb.sv
--- a/tb/xbar_tb.sv
+++ b/tb/xbar_tb.sv
@@ -116,6 +116,13 @@
   int    latency_max;
   int    latency_count;
 
+  // SWAP EDGE
+  longint lag_lo [2];               // ps from acceptance to the performing edge, writes then reads
+  longint lag_hi [2];
+  int     gap_regs;                 // reg_clk cycles from a commit's acceptance to the next access
+  int     read_hits [7];            // STATUS reads from three edges before a swap to three after
+  int     clear_hits [3];           // clears one edge before a swap, on it and after it
+
   function automatic int ridx(int row);
     return ((row % HIST) + HIST) % HIST;
   endfunction
@@ -213,6 +220,11 @@
     latency_min = NEVER;
     latency_max = -1;
     latency_count = 0;
+    lag_lo = '{0, 0};
+    lag_hi = '{1000000, 1000000};
+    gap_regs = 0;
+    read_hits = '{default: 0};
+    clear_hits = '{default: 0};
     scan_en = 0;
     scan_in = 0;
     reg_req = 0;
@@ -586,7 +598,9 @@
   // Keeps reset edges clear of both clocks and of the host's own step.
   task automatic safe_point();
     forever begin
-      real now_ps = $realtime * 1000.0;
+      // through a variable, as in a product $realtime comes in whole ns
+      real now_ns = $realtime;
+      real now_ps = now_ns * 1000.0;
       if (edge_distance(now_ps, adc_lo_ps, adc_ps) > 30.0 &&
           edge_distance(now_ps, reg_phase_ps, reg_ps) > 30.0 &&
           edge_distance(now_ps, reg_phase_ps + tick_ns * 1000.0, reg_ps) > 30.0)
@@ -846,6 +860,8 @@
     wait_quiet();
     rd(`XBAR_ADDR_COMMIT);
     read_config_sample(4);
+
+    swap_flag_frames();
   endtask
 
   // SWEEP
@@ -1038,6 +1054,7 @@
     rd(`XBAR_ADDR_SNAPSHOT);
     wait_frames(3);
 
+    swap_flag_adc_reset();
     read_only_adc_reset();
   endtask
 
@@ -1182,6 +1199,7 @@
     rd(delay_addr(0, 4));
     wait_frames(2);
 
+    swap_flag_reg_reset();
     read_only_reg_reset();
   endtask
 
@@ -1190,6 +1208,7 @@
     access a;
     bit [11:0] unused [13] = '{12'h005, 12'h0ff, 12'h119, 12'h11f, 12'h139, 12'h13f, 12'h15a, 12'h17f,
                               12'h180 + 12'h019, 12'h2ff, 12'h300, 12'h7ff, 12'hfff};
+    bit [11:0] delay_alias [6] = '{12'h04c, 12'h0d3, 12'h341, 12'h3d8, 12'h959, 12'h6c7};
 
     // an access in the first cycle after reg_rst_n ends, while adc_clk is still in reset
     wait_reg(4);
@@ -1235,6 +1254,20 @@
     end
     wr(`XBAR_ADDR_CONTROL, 1);
 
+    // Outside the group space, an address whose bits [6:0] name a DELAY entry is unused. Each
+    // write carries a new code for the slice that bits 9, 7 and 4:0 would pick, so that a
+    // write that leaked into it shows on the read-back and in the data.
+    foreach (delay_alias[i]) begin
+      int g = int'({delay_alias[i][9], delay_alias[i][7]});
+      int k = int'(delay_alias[i][4:0]);
+      wr(delay_alias[i], (model.dcode[g][k] + 1 + rng.below(DEPTH)) % (DEPTH + 1));
+      rd(`XBAR_ADDR_STATUS);
+      rd(delay_alias[i]);
+      rd(`XBAR_ADDR_STATUS);
+      rd(delay_addr(g, k));
+      wr(`XBAR_ADDR_CONTROL, 1);
+    end
+
     // map entries above 25 and bits above [4:0]
     wr(shadow_addr(2, 6), 26);
     rd(shadow_addr(2, 6));
@@ -1309,6 +1342,7 @@
 
     read_only_idle();
     read_only_traffic();
+    swap_edges();
   endtask
 
   // READ-ONLY REGISTERS
@@ -1487,6 +1521,467 @@
     wait_frames(2);
   endtask
 
+  // SWAP FLAG
+  task automatic read_status(output bit [31:0] value);
+    access a = post(0, `XBAR_ADDR_STATUS, 0);
+    finish_access(a);
+    value = a.rdata;
+  endtask
+
+  task automatic check_swap_flag(access a, bit value, string when);
+    if (a.aborted || a.rdata[4] !== value)
+      model.fail($sformatf("STATUS read 0x%08h %s, expected swap flag %0d", a.rdata, when, value));
+  endtask
+
+  task automatic expect_swap_flag(bit value, string when);
+    access a = post(0, `XBAR_ADDR_STATUS, 0);
+    finish_access(a);
+    check_swap_flag(a, value, when);
+  endtask
+
+  function automatic int last_frame();
+    return model.tl_from[model.tl_from.size() - 1];
+  endfunction
+
+  // The model may settle a commit's frame from its timing alone, before the swap is made.
+  task automatic wait_swapped();
+    wait_quiet();
+    while (model.now_t <= made_edge(last_frame()) + MARGIN)
+      @(negedge adc_clk);
+  endtask
+
+  // One active entry changes, so that the data show the frame of the swap.
+  task automatic swap_one();
+    int g = rng.below(4);
+    int s = rng.below(SLOTS);
+    set_shadow(g, s, (model.active_slice(g, s) + 1 + rng.below(SPARE)) % SLICES);
+    commit();
+    wait_swapped();
+  endtask
+
+  task automatic swap_flag_frames();
+    wr(`XBAR_ADDR_CONTROL, 1);
+    expect_swap_flag(0, "after a clear");
+    swap_one();
+    expect_swap_flag(1, "after a swap");
+    wait_frames(5);
+    expect_swap_flag(1, "five frames after a swap");
+
+    // writes that clear nothing
+    wr(`XBAR_ADDR_CONTROL, 2);
+    wr(`XBAR_ADDR_CONTROL, 32'hffff_fffe);
+    wr(`XBAR_ADDR_STATUS, 32'hffff_ffff);
+    wr(`XBAR_ADDR_COMMIT, 0);
+    wait_frames(2);
+    expect_swap_flag(1, "after writes that clear nothing");
+
+    wr(`XBAR_ADDR_CONTROL, 1);
+    expect_swap_flag(0, "after a clear");
+    wait_frames(3);
+    expect_swap_flag(0, "three frames after a clear");
+
+    // a commit of the active map still makes a swap
+    commit();
+    wait_swapped();
+    expect_swap_flag(1, "after a swap that changed no entry");
+    wr(`XBAR_ADDR_CONTROL, 3);
+    rd(`XBAR_ADDR_SNAPSHOT);
+    expect_swap_flag(0, "after a clear with a snapshot");
+  endtask
+
+  // In traffic with the port idle, in the first cycle after the reset ends, and in mid-read.
+  task automatic swap_flag_adc_reset();
+    access a;
+    swap_one();
+    expect_swap_flag(1, "after a swap");
+    wait_adc(rng.below(32));
+    adc_reset_pulse(adc_ns * (2 + rng.below(12)));
+    wait_live();
+    expect_swap_flag(0, "after an adc_clk reset");
+
+    swap_one();
+    adc_reset_on();
+    wait_reg(2 + rng.below(4));
+    adc_reset_off();
+    a = post(0, `XBAR_ADDR_STATUS, 0);
+    finish_access(a);
+    check_swap_flag(a, 0, "in the first cycle after an adc_clk reset");
+    wait_live();
+
+    swap_one();
+    a = post(0, `XBAR_ADDR_STATUS, 0);
+    wait_presented(a);
+    #(reg_ns * (0.5 + 0.1 * rng.below(30)));
+    adc_reset_pulse(adc_ns * (2 + rng.below(12)));
+    finish_access(a);
+    wait_live();
+    expect_swap_flag(0, "after an adc_clk reset in mid-read");
+    wait_frames(2);
+  endtask
+
+  // In traffic with the port idle, in the first cycle after the reset ends, and cutting a read
+  // and a clear more than a cycle after acceptance.
+  task automatic swap_flag_reg_reset();
+    access a;
+    swap_one();
+    expect_swap_flag(1, "after a swap");
+    wait_adc(rng.below(32));
+    reg_reset_pulse(reg_ns * (2 + rng.below(4)), 1);
+    wait_reg(3);
+    expect_swap_flag(1, "after a reg_clk reset");
+
+    reg_reset_on(1);
+    wait_reg(3);
+    reg_reset_off();
+    a = post(0, `XBAR_ADDR_STATUS, 0);
+    finish_access(a);
+    check_swap_flag(a, 1, "in the first cycle after a reg_clk reset");
+
+    wait_reg(10);
+    a = post(0, `XBAR_ADDR_STATUS, 0);
+    reg_reset_case(a, reg_ns * 1.5);
+    expect_swap_flag(1, "after a read cut by a reg_clk reset");
+
+    wait_reg(10);
+    a = post(1, `XBAR_ADDR_CONTROL, 1);
+    reg_reset_case(a, reg_ns * 1.5);
+    expect_swap_flag(0, "after a clear cut by a reg_clk reset");
+    wait_frames(2);
+  endtask
+
+  // SWAP EDGE
+  // An access to a top register is taken as performed at the first adc_clk edge after its
+  // accepting reg_clk edge plus a fixed lag, one for writes and one for reads. The bench narrows
+  // each lag from the frame that a commit reaches and from the pending flag that a read returns,
+  // then accepts an access where it must land on a chosen edge around a swap. A lag that no
+  // longer fits what is seen stops the run, as the edges could not be placed.
+  localparam int LAG_WRITE = 0;
+  localparam int LAG_READ = 1;
+
+  function automatic longint edge_ps(int g);
+    return longint'(adc_lo_ps) + longint'(g - 1) * adc_ps;
+  endfunction
+
+  function automatic int edge_after(longint t);
+    if (t < adc_lo_ps)
+      return 1;
+    return int'((t - adc_lo_ps) / adc_ps) + 2;
+  endfunction
+
+  function automatic longint reg_edge_after(longint t);
+    return reg_phase_ps + ((t - reg_phase_ps) / reg_ps + 1) * reg_ps;
+  endfunction
+
+  function automatic longint to_ps(real ns);
+    return longint'(ns * 1000.0);
+  endfunction
+
+  // $realtime goes through a variable, as the simulator takes it in whole ns inside a product.
+  function automatic longint now_ps();
+    real now_ns = $realtime;
+    return to_ps(now_ns);
+  endfunction
+
+  // Accepting edges stay 60 ps from every adc_clk edge, so that no order between the two rests
+  // on the simulator.
+  function automatic bit apart(longint t);
+    longint m = (t - adc_lo_ps) % adc_ps;
+    return m >= 60 && adc_ps - m >= 60;
+  endfunction
+
+  // performing edge, 0 while the lag leaves two
+  function automatic int placed_edge(longint t, int kind);
+    int first = edge_after(t + lag_lo[kind]);
+    if (!apart(t) || edge_after(t + lag_hi[kind] - 1) != first)
+      return 0;
+    return first;
+  endfunction
+
+  // performed by edge g, or after it
+  function automatic void learn_lag(longint t, int kind, int g, bit by_then);
+    longint bound = edge_ps(g) - t;
+    if (!apart(t))
+      return;
+    if (by_then && bound < lag_hi[kind])
+      lag_hi[kind] = bound;
+    if (!by_then && bound > lag_lo[kind])
+      lag_lo[kind] = bound;
+    if (lag_lo[kind] >= lag_hi[kind])
+      stop_fail($sformatf("%s of top registers are not performed a fixed time after acceptance",
+                          kind == LAG_WRITE ? "writes" : "reads"));
+  endfunction
+
+  // commit that reached frame f
+  function automatic void learn_commit(longint t, int f);
+    learn_lag(t, LAG_WRITE, model.base + made_edge(f), 1);
+    learn_lag(t, LAG_WRITE, model.base + made_edge(f - 1), 0);
+  endfunction
+
+  // frame a commit certainly reaches, or -1
+  function automatic int commit_frame(longint t);
+    int first = edge_after(t + lag_lo[LAG_WRITE]) - model.base;
+    int last = edge_after(t + lag_hi[LAG_WRITE] - 1) - model.base;
+    int f = swap_frame(first);
+    if (!apart(t) || made_edge(f) < last)
+      return -1;
+    return f;
+  endfunction
+
+  function automatic string around(int offset);
+    if (offset == 0)
+      return "on a swap's edge";
+    return $sformatf("%0d edge%s %s a swap's edge", offset < 0 ? -offset : offset, offset == 1 || offset == -1 ? "" : "s",
+                     offset < 0 ? "before" : "after");
+  endfunction
+
+  // Slots over the next 16 frames. Each frame offers about one new phase between a swap's edge
+  // and the reg_clk edges.
+  function automatic int horizon();
+    return 16 * ROWS * adc_ps / reg_ps;
+  endfunction
+
+  function automatic longint miss(longint bound, int kind);
+    longint middle = (lag_lo[kind] + lag_hi[kind]) / 2;
+    return bound > middle ? bound - middle : middle - bound;
+  endfunction
+
+  // commit slot splitting the write lag
+  function automatic bit plan_commit(output longint c, output int f);
+    longint first = reg_edge_after(now_ps()) + reg_ps;
+    longint best = -1;
+    for (int n = 0; n < horizon() && (best < 0 || best > (lag_hi[LAG_WRITE] - lag_lo[LAG_WRITE]) / 4); n++) begin
+      longint slot = first + longint'(n) * reg_ps;
+      int near = swap_frame(edge_after(slot + (lag_lo[LAG_WRITE] + lag_hi[LAG_WRITE]) / 2) - model.base);
+      for (int k = near - 1; k <= near; k++) begin
+        longint bound = edge_ps(model.base + made_edge(k)) - slot;
+        if (apart(slot) && bound > lag_lo[LAG_WRITE] && bound < lag_hi[LAG_WRITE] &&
+            (best < 0 || miss(bound, LAG_WRITE) < best)) begin
+          best = miss(bound, LAG_WRITE);
+          c = slot;
+          f = k;
+        end
+      end
+    end
+    return best >= 0;
+  endfunction
+
+  // Commit slot c certain of frame f, and slot p gap_regs cycles later, which either lands offset
+  // edges from the made edge of f or splits the lag.
+  function automatic bit plan_slots(int kind, bit placed, int offset, output longint c, output longint p,
+                                    output int f);
+    longint first = reg_edge_after(now_ps()) + reg_ps;
+    longint best = -1;
+    for (int n = 0; n < horizon() && (best < 0 || best > (lag_hi[kind] - lag_lo[kind]) / 4); n++) begin
+      longint slot = first + longint'(n) * reg_ps;
+      longint next = slot + longint'(gap_regs) * reg_ps;
+      int frame = commit_frame(slot);
+      int made;
+      longint bound;
+      if (frame < 0)
+        continue;
+      made = model.base + made_edge(frame);
+      bound = edge_ps(made) - next;
+      if (placed && placed_edge(next, kind) == made + offset) begin
+        c = slot;
+        p = next;
+        f = frame;
+        return 1;
+      end
+      if (!placed && apart(next) && bound > lag_lo[kind] && bound < lag_hi[kind] &&
+          (best < 0 || miss(bound, kind) < best)) begin
+        best = miss(bound, kind);
+        c = slot;
+        p = next;
+        f = frame;
+      end
+    end
+    return best >= 0;
+  endfunction
+
+  // access accepted at t
+  task automatic slot_access(longint t, bit write, bit [11:0] addr, bit [31:0] wdata, int kind, output access a);
+    while (now_ps() < t - reg_ps)
+      @(posedge reg_clk);
+    a = post(write, addr, wdata);
+    finish_access(a);
+    // accept_ns counts reg_ns, a ps short of the cycle that the clock runs
+    if (reg_edge_after(to_ps(a.accept_ns) - reg_ps / 2) != t)
+      stop_fail($sformatf("access to 0x%03h presented for the edge at %0d ps, planned for %0d ps",
+                          addr, to_ps(a.accept_ns), t));
+    learn_lag(t, kind, model.base + a.x_hi, 1);
+  endtask
+
+  // flags cleared, one entry changed, port idle
+  task automatic edge_setup(bit flag_unused);
+    int g = rng.below(4);
+    int s = rng.below(SLOTS);
+    wr(`XBAR_ADDR_CONTROL, 1);
+    set_shadow(g, s, (model.active_slice(g, s) + 1 + rng.below(SPARE)) % SLICES);
+    if (flag_unused)
+      rd(12'h005);
+    wait_reg(4);
+  endtask
+
+  // The commit's acknowledge comes late enough to leave no room for the next access only while
+  // gap_regs is still too short, so the trial is dropped and the gap grows.
+  task automatic commit_in_slot(longint c, longint p, output bit in_time);
+    access a;
+    slot_access(c, 1, `XBAR_ADDR_COMMIT, 1, LAG_WRITE, a);
+    in_time = now_ps() <= p - 4 * reg_ps;
+    if (!in_time)
+      gap_regs++;
+  endtask
+
+  // The first commit goes to the next slot, and its acknowledge bounds the lag for the others.
+  task automatic learn_write_trial(bit first, output bit found);
+    longint c;
+    int f;
+    access a;
+    edge_setup(0);
+    found = 1;
+    if (first)
+      c = reg_edge_after(now_ps()) + reg_ps;
+    else
+      found = plan_commit(c, f);
+    if (!found)
+      return;
+    slot_access(c, 1, `XBAR_ADDR_COMMIT, 1, LAG_WRITE, a);
+    if (gap_regs < int'((now_ps() - c) / reg_ps) + 4)
+      gap_regs = int'((now_ps() - c) / reg_ps) + 4;
+    wait_swapped();
+    if (!first && last_frame() != f && last_frame() != f + 1)
+      model.fail($sformatf("commit accepted at %0d ps swapped at frame %0d, planned for %0d or %0d",
+                           c, last_frame(), f, f + 1));
+    learn_commit(c, last_frame());
+  endtask
+
+  // frame reached, as planned
+  task automatic settle_commit(longint c, int f, output bit as_planned);
+    wait_swapped();
+    as_planned = last_frame() == f;
+    if (!as_planned)
+      model.fail($sformatf("commit accepted at %0d ps swapped at frame %0d, certain of %0d", c, last_frame(), f));
+    learn_commit(c, last_frame());
+  endtask
+
+  task automatic learn_read_trial(output bit found);
+    longint c, p;
+    int f;
+    bit in_time;
+    bit as_planned;
+    access a;
+    edge_setup(0);
+    found = plan_slots(LAG_READ, 0, 0, c, p, f);
+    if (!found)
+      return;
+    commit_in_slot(c, p, in_time);
+    if (in_time)
+      slot_access(p, 0, `XBAR_ADDR_STATUS, 0, LAG_READ, a);
+    settle_commit(c, f, as_planned);
+    if (in_time && as_planned)
+      learn_lag(p, LAG_READ, model.base + made_edge(f), a.rdata[0]);
+  endtask
+
+  // A read returns the state that one edge leaves, and the register block takes it at the next
+  // edge, which the read lag places. So a read placed offset edges from a swap's edge is taken
+  // offset + 1 edges from it. One placed before the swap's edge sees the pending flag, one on it
+  // or after it the swap flag, and none sees both clear.
+  task automatic place_read(int offset, output bit placed);
+    longint c, p;
+    int f;
+    bit in_time;
+    bit as_planned;
+    access a;
+    edge_setup(0);
+    placed = plan_slots(LAG_READ, 1, offset + 1, c, p, f);
+    if (!placed)
+      return;
+    commit_in_slot(c, p, in_time);
+    if (in_time)
+      slot_access(p, 0, `XBAR_ADDR_STATUS, 0, LAG_READ, a);
+    settle_commit(c, f, as_planned);
+    placed = in_time && as_planned;
+    if (!placed)
+      return;
+    learn_lag(p, LAG_READ, model.base + made_edge(f), a.rdata[0]);
+    if (a.rdata[0] === 1'b0 && a.rdata[4] === 1'b0)
+      model.fail($sformatf("STATUS read %s returned 0x%08h: neither pending nor made", around(offset), a.rdata));
+    else if (a.rdata[0] !== (offset < 0) || a.rdata[4] !== (offset >= 0))
+      model.fail($sformatf("STATUS read %s returned 0x%08h", around(offset), a.rdata));
+    read_hits[offset + 3]++;
+  endtask
+
+  // A clear performed offset edges from the swap's edge clears STATUS[3] and keeps STATUS[4]
+  // unless it comes after the swap.
+  task automatic place_clear(int offset, output bit placed);
+    longint c, p;
+    int f;
+    bit in_time;
+    bit as_planned;
+    bit [31:0] status;
+    access a;
+    edge_setup(1);
+    placed = plan_slots(LAG_WRITE, 1, offset, c, p, f);
+    if (!placed)
+      return;
+    commit_in_slot(c, p, in_time);
+    if (in_time)
+      slot_access(p, 1, `XBAR_ADDR_CONTROL, 1, LAG_WRITE, a);
+    settle_commit(c, f, as_planned);
+    placed = in_time && as_planned;
+    if (!placed)
+      return;
+    read_status(status);
+    if (status[3] !== 1'b0 || status[4] !== (offset <= 0))
+      model.fail($sformatf("STATUS 0x%08h after a clear %s", status, around(offset)));
+    clear_hits[offset + 1]++;
+  endtask
+
+  // The commit and the placed access must fit in one frame, so adc_clk runs at 3 ns or slower,
+  // as in the collisions run.
+  task automatic swap_edges();
+    int trials = 0;
+    int clears [4] = '{0, -1, 1, 0};
+    bit found;
+    bit placed;
+
+    // Each lag is narrowed to a sixth of a cycle, or as far as the swaps of the horizon allow.
+    found = 1;
+    for (int n = 0; n < 16 && found && (n == 0 || lag_hi[LAG_WRITE] - lag_lo[LAG_WRITE] > adc_ps / 6); n++) begin
+      learn_write_trial(n == 0, found);
+      trials++;
+    end
+    found = 1;
+    for (int n = 0; n < 16 && found && lag_hi[LAG_READ] - lag_lo[LAG_READ] > adc_ps / 6; n++) begin
+      learn_read_trial(found);
+      trials++;
+    end
+
+    // STATUS on every edge from three before the swap to three after
+    for (int offset = -3; offset <= 3; offset++)
+      for (int n = 0; n < 4 && read_hits[offset + 3] == 0; n++)
+        place_read(offset, placed);
+
+    // clears before, on and after the swap's edge
+    foreach (clears[i]) begin
+      placed = 0;
+      for (int n = 0; n < 4 && !placed; n++)
+        place_clear(clears[i], placed);
+    end
+
+    $display("SWAP EDGE write lag %0d to %0d ps, read lag %0d to %0d ps after %0d swaps; reads at -3 to +3: %0d %0d %0d %0d %0d %0d %0d; clears at -1, 0, +1: %0d %0d %0d",
+             lag_lo[LAG_WRITE], lag_hi[LAG_WRITE], lag_lo[LAG_READ], lag_hi[LAG_READ], trials,
+             read_hits[0], read_hits[1], read_hits[2], read_hits[3], read_hits[4], read_hits[5], read_hits[6],
+             clear_hits[0], clear_hits[1], clear_hits[2]);
+    foreach (read_hits[i])
+      if (read_hits[i] == 0)
+        model.fail($sformatf("no STATUS read was placed %s", around(i - 3)));
+    if (clear_hits[0] == 0 || clear_hits[1] < 2 || clear_hits[2] == 0)
+      model.fail($sformatf("clears placed around a swap: %0d before, %0d on and %0d after, expected 1, 2 and 1",
+                           clear_hits[0], clear_hits[1], clear_hits[2]));
+    wr(`XBAR_ADDR_CONTROL, 1);
+  endtask
+
   // MIXED
   task automatic test_mixed();
     int count = 90;
