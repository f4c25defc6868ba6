`timescale 1ns/1ps
`include "xbar_defs.vh"

package xbar_model_pkg;

  localparam int DEPTH   = `XBAR_DEPTH;
  localparam int SLICES  = `XBAR_SLICES;
  localparam int SLOTS   = `XBAR_SLOTS;
  localparam int ROWS    = `XBAR_FRAME_ROWS;
  localparam int SPARE   = SLICES - 1;
  localparam int HIST    = 256;                 // capture edges kept
  localparam int NEVER   = 32'h3fff_ffff;
  localparam int MARGIN  = 2;                   // edges of slack on register-side timing
  localparam int FIRST_BEAT = DEPTH + 11;       // engine 0, beat 0 of frame 0
  localparam int DLOG    = 8;                   // delay changes kept per slice
  localparam bit [31:0] ID_VALUE = {16'h5842, 8'h03, 8'(DEPTH)};   // version 0x03

  // ADDRESS DECODE
  typedef enum int {R_ID, R_CONTROL, R_STATUS, R_COMMIT, R_SNAPSHOT,
                    R_SHADOW, R_ACTIVE, R_DELAY, R_UNUSED} reg_kind_e;

  function automatic reg_kind_e decode(bit [11:0] addr, output int g, output int idx);
    int off;
    g = 0;
    idx = 0;
    case (addr)
      `XBAR_ADDR_ID:       return R_ID;
      `XBAR_ADDR_CONTROL:  return R_CONTROL;
      `XBAR_ADDR_STATUS:   return R_STATUS;
      `XBAR_ADDR_COMMIT:   return R_COMMIT;
      `XBAR_ADDR_SNAPSHOT: return R_SNAPSHOT;
      default: ;
    endcase
    if (addr < `XBAR_GROUP_BASE || addr >= `XBAR_GROUP_BASE + 12'h200)
      return R_UNUSED;
    g   = int'((addr - `XBAR_GROUP_BASE) >> 7);
    off = int'(addr[6:0]);
    if (off >= `XBAR_CFG_SHADOW && off < `XBAR_CFG_SHADOW + SLOTS) begin
      idx = off - `XBAR_CFG_SHADOW;
      return R_SHADOW;
    end
    if (off >= `XBAR_CFG_ACTIVE && off < `XBAR_CFG_ACTIVE + SLOTS) begin
      idx = off - `XBAR_CFG_ACTIVE;
      return R_ACTIVE;
    end
    if (off >= `XBAR_CFG_DELAY && off < `XBAR_CFG_DELAY + SLICES) begin
      idx = off - `XBAR_CFG_DELAY;
      return R_DELAY;
    end
    return R_UNUSED;
  endfunction

  function automatic bit [11:0] shadow_addr(int g, int s);
    return `XBAR_GROUP_BASE + 12'(g * 'h80) + 12'(`XBAR_CFG_SHADOW) + 12'(s);
  endfunction

  function automatic bit [11:0] active_addr(int g, int s);
    return `XBAR_GROUP_BASE + 12'(g * 'h80) + 12'(`XBAR_CFG_ACTIVE) + 12'(s);
  endfunction

  function automatic bit [11:0] delay_addr(int g, int k);
    return `XBAR_GROUP_BASE + 12'(g * 'h80) + 12'(`XBAR_CFG_DELAY) + 12'(k);
  endfunction

  // Edge at which the tap registers load row 30 of frame f - 1, where map_swap is sampled for frame f.
  function automatic int swap_edge(int f);
    return DEPTH + 32 * f - 1;
  endfunction

  // Edge at which the top loads map_swap for frame f, ends the pending flag and sets STATUS[4].
  function automatic int made_edge(int f);
    return swap_edge(f) - 1;
  endfunction

  // First frame that a commit performed at edge x can reach.
  function automatic int swap_frame(int x);
    int f;
    f = 0;
    while (swap_edge(f) <= x)
      f++;
    return f;
  endfunction

  function automatic int frame_count(int x);
    if (x < DEPTH + 1)
      return 0;
    return (x - DEPTH - 1) / 32 + 1;
  endfunction

  // RANDOM SOURCE
  // Own generator, so a seed gives the same stimulus in every simulator.
  class prng;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
      if (state == 0)
        state = 32'h1234_5678;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int n);
      return int'(next() % n);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // MODEL STATE OBJECTS
  class map_set;
    bit [4:0] slot [4][SLOTS];

    function void identity();
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < SLOTS; s++)
          slot[g][s] = 5'(s);
    endfunction

    function map_set copy();
      map_set m = new();
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < SLOTS; s++)
          m.slot[g][s] = slot[g][s];
      return m;
    endfunction

    function bit same(map_set other);
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < SLOTS; s++)
          if (slot[g][s] != other.slot[g][s])
            return 0;
      return 1;
    endfunction
  endclass

  class commit_rec;
    bit     ghost;      // merged or repeated commit of an unchanged map
    map_set map;
    int     c_lo;       // window in which the commit is performed
    int     c_hi;
    int     s_lo;       // frames at which the swap can take effect
    int     s_hi;
    bit     resolved;
  endclass

  class hyp;
    int s [$];          // swap frame of each unresolved commit
  endclass

  class access;
    bit        write;
    bit [11:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    int        x_lo;
    int        x_hi;
    bit        armed;
    bit        waiting;
    bit        cut_adc;
    bit        done;
    bit        aborted;
    bit        presented;
    real       accept_ns;   // reg_clk edge that can first accept it
    int        cycles;
    int        limit;
    int        dl_g;
    int        dl_k;
    int        dl_idx;
    commit_rec commit;

    function new(bit write_in, bit [11:0] addr_in, bit [31:0] wdata_in);
      write  = write_in;
      addr   = addr_in;
      wdata  = wdata_in;
      dl_idx = -1;
    endfunction
  endclass

  // REFERENCE MODEL
  class xbar_model;
    int errors;
    int max_errors;
    string name;

    // capture history of the input registers, by global edge
    bit [6:0] hist [HIST][4][SLICES];

    // adc_clk epoch
    int  base;
    bit  live;
    bit  in_reset;
    int  now_t;
    int  beats;

    // register port: set from a reg_rst_n fall until the port can first accept again
    bit  port_held;

    // delay codes seen by the tap registers
    int dl_lo   [4][SLICES][DLOG];
    int dl_hi   [4][SLICES][DLOG];
    int dl_code [4][SLICES][DLOG];
    int dl_top  [4][SLICES];

    // register contents
    bit [4:0] shadow       [4][SLOTS];
    bit [4:0] shadow_alt   [4][SLOTS];
    bit       shadow_maybe [4][SLOTS];
    int       dcode [4][SLICES];
    bit [3:1] flags;
    int       clear_lo;     // window of the last CONTROL[0] write
    int       clear_hi;
    int       snap_lo;
    int       snap_hi;
    bit [31:0] last_rdata;
    bit        rdata_known;

    // map history
    int        tl_from [$];
    map_set    tl_map  [$];
    commit_rec recs    [$];
    commit_rec commits [$];
    hyp        hyps    [$];
    int        swaps;

    access cur;

    // sweep coverage: bits seen on each slot and slice pairing, and codes seen on each slice
    bit       tally;
    bit [6:0] seen_ones  [4][SLOTS][SLICES];
    bit [6:0] seen_zeros [4][SLOTS][SLICES];
    bit       seen_code  [4][SLICES][DEPTH+1];

    function new(string name_in);
      name = name_in;
      max_errors = 8;
      errors = 0;
      live = 0;
      in_reset = 0;
      base = 0;
      now_t = 0;
      beats = 0;
      swaps = 0;
      rdata_known = 0;
      last_rdata = 0;
      port_held = 1;
      tally = 0;
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < SLOTS; s++)
          for (int k = 0; k < SLICES; k++) begin
            seen_ones[g][s][k] = 0;
            seen_zeros[g][s][k] = 0;
          end
        for (int k = 0; k < SLICES; k++)
          for (int c = 0; c <= DEPTH; c++)
            seen_code[g][k][c] = 0;
      end
      for (int i = 0; i < HIST; i++)
        for (int g = 0; g < 4; g++)
          for (int k = 0; k < SLICES; k++)
            hist[i][g][k] = 0;
      clear_state();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= max_errors)
        $display("ERROR %0.3f ns [%s] edge %0d: %s", $realtime, name, now_t, msg);
    endfunction

    // RESET
    function void clear_state();
      map_set ident = new();
      hyp     empty = new();
      ident.identity();
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < SLICES; k++) begin
          dl_top[g][k] = 0;
          for (int i = 0; i < DLOG; i++) begin
            dl_lo[g][k][i]   = -NEVER;
            dl_hi[g][k][i]   = -NEVER;
            dl_code[g][k][i] = 0;
          end
          dcode[g][k] = 0;
        end
        for (int s = 0; s < SLOTS; s++) begin
          shadow[g][s] = 5'(s);
          shadow_alt[g][s] = 5'(s);
          shadow_maybe[g][s] = 0;
        end
      end
      flags = 0;
      clear_lo = -NEVER;
      clear_hi = -NEVER;
      snap_lo = 0;
      snap_hi = 0;
      tl_from.delete();
      tl_map.delete();
      tl_from.push_back(-NEVER);
      tl_map.push_back(ident);
      recs.delete();
      commits.delete();
      hyps.delete();
      hyps.push_back(empty);
    endfunction

    // Called at every adc_clk edge: effect if a reset acts at it, high if adc_rst_n is high at it.
    function void edge_event(int g_edge, bit effect, bit high);
      if (effect) begin
        if (!in_reset) begin
          in_reset = 1;
          live = 0;
          clear_state();
          if (cur != null && !cur.done) begin
            cur.cut_adc = 1;
            cur.armed = 0;
            cur.waiting = 1;
          end
        end
        if (!high)
          return;
      end
      if (in_reset) begin
        in_reset = 0;
        live = 1;
        base = g_edge + 4;
        now_t = -4;
        if (cur != null && cur.waiting && !cur.done && !port_held)
          arm(cur, 0);
        return;
      end
      if (live) begin
        now_t = g_edge - base;
        resolve();
      end
    endfunction

    // DELAY LOG
    function void delay_push(int g, int k, int lo, int code, output int idx);
      int t = (dl_top[g][k] + 1) % DLOG;
      dl_top[g][k] = t;
      dl_lo[g][k][t] = lo;
      dl_hi[g][k][t] = NEVER;
      dl_code[g][k][t] = code;
      idx = t;
    endfunction

    // Values that the tap register of slice k may hold for the row loaded at edge t.
    function void tap_values(int g, int k, int t, output bit [6:0] v0, output bit [6:0] v1,
                             output bit two);
      int idx, prev, code;
      idx = dl_top[g][k];
      for (int n = 0; n < DLOG - 1; n++) begin
        if (dl_lo[g][k][idx] <= t)
          break;
        idx = (idx + DLOG - 1) % DLOG;
      end
      code = dl_code[g][k][idx];
      v0 = hist[(base + t - 1 - code) % HIST][g][k];
      two = 0;
      v1 = v0;
      if (t <= dl_hi[g][k][idx]) begin
        prev = (idx + DLOG - 1) % DLOG;
        v1 = hist[(base + t - 1 - dl_code[g][k][prev]) % HIST][g][k];
        two = 1;
      end
    endfunction

    function int code_at(int g, int k, int t, output bit certain);
      int idx;
      idx = dl_top[g][k];
      for (int n = 0; n < DLOG - 1; n++) begin
        if (dl_lo[g][k][idx] <= t)
          break;
        idx = (idx + DLOG - 1) % DLOG;
      end
      certain = t > dl_hi[g][k][idx];
      return dl_code[g][k][idx];
    endfunction

    // MAPS
    function int slice_of(int f, int g, int s, hyp h);
      for (int i = recs.size() - 1; i >= 0; i--)
        if (h.s[i] <= f)
          return recs[i].map.slot[g][s];
      for (int i = tl_from.size() - 1; i >= 0; i--)
        if (tl_from[i] <= f)
          return tl_map[i].slot[g][s];
      return s;
    endfunction

    function map_set shadow_map();
      map_set m = new();
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < SLOTS; s++)
          m.slot[g][s] = shadow[g][s];
      return m;
    endfunction

    // Active entry once every commit has settled.
    function int active_slice(int g, int s);
      return tl_map[tl_map.size() - 1].slot[g][s];
    endfunction

    function void range_of(int i, output int lo, output int hi);
      lo = NEVER;
      hi = -NEVER;
      foreach (hyps[h]) begin
        if (hyps[h].s[i] < lo) lo = hyps[h].s[i];
        if (hyps[h].s[i] > hi) hi = hyps[h].s[i];
      end
    endfunction

    function void dedupe();
      hyp keep [$];
      foreach (hyps[h]) begin
        bit seen = 0;
        foreach (keep[j])
          if (keep[j].s == hyps[h].s)
            seen = 1;
        if (!seen)
          keep.push_back(hyps[h]);
      end
      hyps = keep;
    endfunction

    // Settles the oldest commit once the data leave one swap frame, or once its frames have all left.
    function void resolve();
      int lo, hi;
      for (int i = 0; i < recs.size(); i++) begin
        range_of(i, lo, hi);
        recs[i].s_lo = lo;
        recs[i].s_hi = hi;
      end
      while (recs.size() > 0) begin
        range_of(0, lo, hi);
        if (recs[0].c_hi == NEVER && lo != hi)
          break;
        if (lo != hi) begin
          if (now_t <= DEPTH + 66 + 32 * hi)
            break;
          foreach (hyps[h])
            hyps[h].s[0] = lo;
        end
        recs[0].s_lo = lo;
        recs[0].s_hi = lo;
        recs[0].resolved = 1;
        tl_from.push_back(lo);
        tl_map.push_back(recs[0].map);
        swaps++;
        recs.pop_front();
        foreach (hyps[h])
          void'(hyps[h].s.pop_front());
        dedupe();
      end
    endfunction

    function bit quiet();
      return recs.size() == 0 && (cur == null || cur.done);
    endfunction

    // COMMITS
    function void commit_start(access a);
      commit_rec c = new();
      commit_rec last;
      bit could_merge;
      int first;
      c.c_lo = a.x_lo;
      c.c_hi = NEVER;
      a.commit = c;
      for (int i = commits.size() - 1; i >= 0; i--)
        if (!commits[i].ghost) begin
          last = commits[i];
          break;
        end
      could_merge = last != null &&
                    (!last.resolved || swap_edge(last.s_hi) + 3 + MARGIN >= c.c_lo);
      first = swap_frame(c.c_lo);
      if (could_merge && last.map.same(shadow_map())) begin
        c.ghost = 1;
        c.s_lo = first;
        c.s_hi = NEVER;
        commits.push_back(c);
        return;
      end
      begin
        hyp next [$];
        int floor_frame = tl_from[tl_from.size() - 1];
        c.map = shadow_map();
        c.s_lo = first;
        c.s_hi = first + 12;
        foreach (hyps[h]) begin
          int prev = hyps[h].s.size() > 0 ? hyps[h].s[hyps[h].s.size() - 1] : floor_frame;
          for (int f = c.s_lo; f <= c.s_hi; f++) begin
            if (f > prev) begin
              hyp n = new();
              n.s = hyps[h].s;
              n.s.push_back(f);
              next.push_back(n);
            end
          end
        end
        if (next.size() == 0)
          fail("commit cannot follow the previous swap");
        else
          hyps = next;
        recs.push_back(c);
        commits.push_back(c);
      end
    endfunction

    function void commit_close(commit_rec c, int x_hi);
      hyp keep [$];
      int idx = -1;
      int last_frame = swap_frame(x_hi);
      c.c_hi = x_hi;
      if (c.ghost) begin
        c.s_hi = last_frame + 1;
        return;
      end
      foreach (recs[i])
        if (recs[i] == c)
          idx = i;
      if (idx < 0) begin
        if (c.s_lo > last_frame)
          fail($sformatf("map swap made at frame %0d, but the commit ended by edge %0d (frame %0d at the latest)",
                         c.s_lo, x_hi, last_frame));
        return;
      end
      foreach (hyps[h])
        if (hyps[h].s[idx] <= last_frame)
          keep.push_back(hyps[h]);
      if (keep.size() == 0)
        fail($sformatf("map swap later than frame %0d for a commit performed by edge %0d", last_frame, x_hi));
      else
        hyps = keep;
    endfunction

    // Pending flag: could be set at some edge of [lo, hi].
    function bit pend_possible(int lo, int hi);
      foreach (commits[i]) begin
        int from = commits[i].c_lo - MARGIN;
        int till = commits[i].s_hi >= NEVER - 64 ? NEVER : swap_edge(commits[i].s_hi) + 3 + MARGIN;
        if (from <= hi && till >= lo)
          return 1;
      end
      return 0;
    endfunction

    // Pending flag: set at every edge of [lo, hi].
    function bit pend_certain(int lo, int hi);
      foreach (commits[i]) begin
        if (!commits[i].ghost && commits[i].c_hi != NEVER) begin
          int from = commits[i].c_hi + 1;
          int till = swap_edge(commits[i].s_lo) - 1 - MARGIN;
          if (lo >= from && hi <= till)
            return 1;
        end
      end
      return 0;
    endfunction

    // STATUS[4]: could be set for a read performed within [lo, hi]. A swap made on the edge of
    // the clear keeps the flag.
    function bit made_possible(int lo, int hi);
      foreach (commits[i]) begin
        int first = made_edge(commits[i].s_lo);
        int last = commits[i].s_hi >= NEVER - 64 ? NEVER : made_edge(commits[i].s_hi);
        if (first < hi + MARGIN && last >= clear_lo - MARGIN)
          return 1;
      end
      return 0;
    endfunction

    // STATUS[4]: set at every edge of [lo, hi].
    function bit made_certain(int lo, int hi);
      foreach (commits[i]) begin
        if (commits[i].c_hi != NEVER && commits[i].s_hi < NEVER - 64 &&
            made_edge(commits[i].s_hi) < lo - MARGIN && made_edge(commits[i].s_lo) >= clear_hi + MARGIN)
          return 1;
      end
      return 0;
    endfunction

    // A commit performed before [lo, hi] and after the last clear leaves STATUS[0] or STATUS[4] set.
    function bit swap_owed(int lo);
      foreach (commits[i])
        if (commits[i].c_hi != NEVER && commits[i].c_hi < lo && clear_hi < commits[i].c_lo)
          return 1;
      return 0;
    endfunction

    // A valid SHADOW write presented while a swap was certainly pending is held until the swap.
    function void held_check(access a);
      foreach (commits[i]) begin
        if (!commits[i].ghost && commits[i].c_hi != NEVER &&
            a.x_lo > commits[i].c_hi && a.x_lo < swap_edge(commits[i].s_lo) - MARGIN &&
            a.x_hi < swap_edge(commits[i].s_lo) - MARGIN)
          fail($sformatf("SHADOW write 0x%03h acknowledged at edge %0d while the swap due at edge %0d was pending",
                         a.addr, a.x_hi, swap_edge(commits[i].s_lo)));
      end
    endfunction

    // Active map entries that a read performed within [lo, hi] may return.
    function bit [31:0] active_possible(int g, int s, int lo, int hi);
      bit [31:0] mask = 0;
      for (int i = 0; i < tl_from.size(); i++) begin
        int from = i == 0 ? -NEVER : swap_edge(tl_from[i]) - MARGIN;
        int till;
        if (i + 1 < tl_from.size())
          till = swap_edge(tl_from[i + 1]) + 3 + MARGIN;
        else if (recs.size() > 0)
          till = swap_edge(recs[0].s_hi) + 3 + MARGIN;
        else
          till = NEVER;
        if (from <= hi && till >= lo)
          mask[tl_map[i].slot[g][s]] = 1;
      end
      foreach (recs[i])
        if (swap_edge(recs[i].s_lo) - MARGIN <= hi)
          mask[recs[i].map.slot[g][s]] = 1;
      return mask;
    endfunction

    // ACCESSES
    function void arm(access a, int x_lo);
      reg_kind_e kind;
      int g, idx;
      a.x_lo = x_lo;
      a.armed = 1;
      a.waiting = 0;
      if (!a.write)
        return;
      kind = decode(a.addr, g, idx);
      if (kind == R_DELAY && a.wdata[3:0] <= DEPTH) begin
        a.dl_g = g;
        a.dl_k = idx;
        delay_push(g, idx, x_lo + 1, int'(a.wdata[3:0]), a.dl_idx);
      end
      if (kind == R_COMMIT && a.wdata[0])
        commit_start(a);
    endfunction

    function void access_start(access a, int g_edge);
      cur = a;
      a.armed = 0;
      a.waiting = 0;
      if (live && !port_held)
        arm(a, g_edge - base);
      else
        a.waiting = 1;
    endfunction

    // Called at the first reg_clk edge at which the port may accept after its reset.
    function void port_release(int g_edge);
      port_held = 0;
      if (live && cur != null && cur.waiting && !cur.done)
        arm(cur, g_edge - base < 0 ? 0 : g_edge - base);
    endfunction

    // Closes the windows that the access opened; x_hi is the last edge at which it can act.
    function void close(access a, int x_hi);
      a.x_hi = x_hi;
      if (a.dl_idx >= 0)
        dl_hi[a.dl_g][a.dl_k][a.dl_idx] = x_hi + 1;
      if (a.commit != null)
        commit_close(a.commit, x_hi);
    endfunction

    // Register contents after a write.
    function void write_effect(access a);
      reg_kind_e kind;
      int g, idx;
      kind = decode(a.addr, g, idx);
      case (kind)
        R_CONTROL: begin
          if (a.wdata[0]) begin
            flags = 0;
            clear_lo = a.x_lo;
            clear_hi = a.x_hi;
          end
          if (a.wdata[1]) begin
            snap_lo = frame_count(a.x_lo - MARGIN);
            snap_hi = frame_count(a.x_hi + MARGIN);
          end
        end
        R_SHADOW: begin
          if (a.wdata[4:0] > SPARE)
            flags[1] = 1;
          else begin
            held_check(a);
            shadow[g][idx] = a.wdata[4:0];
            shadow_maybe[g][idx] = 0;
          end
        end
        R_DELAY: begin
          if (a.wdata[3:0] > DEPTH)
            flags[2] = 1;
          else
            dcode[g][idx] = int'(a.wdata[3:0]);
        end
        R_ID, R_STATUS, R_SNAPSHOT, R_ACTIVE, R_UNUSED: flags[3] = 1;
        default: ;
      endcase
    endfunction

    function void read_check(access a, bit [31:0] rdata);
      reg_kind_e kind;
      int g, idx;
      bit [31:0] expect_value;
      string what;
      kind = decode(a.addr, g, idx);
      what = $sformatf("read of 0x%03h returned 0x%08h", a.addr, rdata);
      case (kind)
        R_ID:
          if (rdata !== ID_VALUE)
            fail($sformatf("%s, expected ID 0x%08h", what, ID_VALUE));
        R_CONTROL:
          if (rdata !== 0)
            fail($sformatf("%s, expected 0 from CONTROL", what));
        R_STATUS, R_COMMIT: begin
          bit [31:0] fixed;
          fixed = kind == R_STATUS ? {28'd0, flags, 1'b0} : 32'd0;
          if (kind == R_STATUS) begin
            if ((rdata & ~32'h11) !== fixed)
              fail($sformatf("%s, expected 0x%08h apart from bits 0 and 4", what, fixed));
            if (rdata[4] === 1'b1 && !made_possible(a.x_lo, a.x_hi))
              fail($sformatf("%s: swap flag set with no swap since the last clear", what));
            if (rdata[4] === 1'b0 && made_certain(a.x_lo, a.x_hi))
              fail($sformatf("%s: swap flag clear after a swap made since the last clear", what));
            if (rdata[4] !== 1'b0 && rdata[4] !== 1'b1)
              fail($sformatf("%s: unknown swap flag", what));
            if (rdata[0] === 1'b0 && rdata[4] === 1'b0 && swap_owed(a.x_lo))
              fail($sformatf("%s: neither pending nor made after a commit with no clear since", what));
          end else if ((rdata & ~32'd1) !== fixed)
            fail($sformatf("%s, expected 0x%08h apart from bit 0", what, fixed));
          if (rdata[0] === 1'b1 && !pend_possible(a.x_lo, a.x_hi))
            fail($sformatf("%s: swap pending with no commit outstanding", what));
          if (rdata[0] === 1'b0 && pend_certain(a.x_lo, a.x_hi))
            fail($sformatf("%s: swap pending flag clear between commit and frame boundary", what));
          if (rdata[0] !== 1'b0 && rdata[0] !== 1'b1)
            fail($sformatf("%s: unknown pending flag", what));
        end
        R_SNAPSHOT: begin
          if ($isunknown(rdata) || int'(rdata) < snap_lo || int'(rdata) > snap_hi)
            fail($sformatf("%s, expected a frame count in %0d..%0d", what, snap_lo, snap_hi));
          else begin
            snap_lo = int'(rdata);
            snap_hi = int'(rdata);
          end
        end
        R_SHADOW: begin
          if (rdata[31:5] !== 0 || (rdata[4:0] !== shadow[g][idx] &&
              !(shadow_maybe[g][idx] && rdata[4:0] === shadow_alt[g][idx])))
            fail($sformatf("%s, expected shadow entry %0d", what, shadow[g][idx]));
          else begin
            shadow[g][idx] = rdata[4:0];
            shadow_maybe[g][idx] = 0;
          end
        end
        R_ACTIVE: begin
          bit [31:0] mask = active_possible(g, idx, a.x_lo, a.x_hi);
          if (rdata[31:5] !== 0 || $isunknown(rdata) || !mask[rdata[4:0]])
            fail($sformatf("%s, expected an active entry among mask 0x%07h", what, mask));
        end
        R_DELAY: begin
          expect_value = dcode[g][idx];
          if (rdata !== expect_value)
            fail($sformatf("%s, expected delay code %0d", what, expect_value));
        end
        default:
          if (rdata !== 0)
            fail($sformatf("%s, expected 0 from an unused address", what));
      endcase
      if (kind == R_UNUSED)
        flags[3] = 1;
    endfunction

    // Takes back what an access cut by an adc_clk reset armed after the reset.
    function void disarm(access a);
      if (a.dl_idx >= 0)
        dl_lo[a.dl_g][a.dl_k][a.dl_idx] = NEVER;
      if (a.commit != null) begin
        foreach (recs[i])
          if (recs[i] == a.commit) begin
            foreach (hyps[h])
              hyps[h].s.delete(i);
            recs.delete(i);
            dedupe();
            break;
          end
        foreach (commits[i])
          if (commits[i] == a.commit) begin
            commits.delete(i);
            break;
          end
      end
      a.armed = 0;
    endfunction

    // Called when reg_ack is seen; early is set for an ack within two reg_clk edges of an adc_rst_n fall.
    // Returns 1 if the access took effect in the current epoch.
    function bit access_done(access a, bit [31:0] rdata, int g_edge, bit early);
      a.done = 1;
      a.rdata = rdata;
      if (cur == a)
        cur = null;
      if (a.write) begin
        if (rdata_known && rdata !== last_rdata)
          fail($sformatf("reg_rdata changed to 0x%08h on a write, expected to hold 0x%08h", rdata, last_rdata));
      end else begin
        if ($isunknown(rdata))
          fail($sformatf("read of 0x%03h returned unknown bits", a.addr));
        last_rdata = rdata;
        rdata_known = 1;
      end
      // An ack from before the reset: what the access did is cleared.
      if (a.cut_adc && early) begin
        if (a.armed)
          disarm(a);
        return 0;
      end
      if (!live || !a.armed || g_edge < base)
        return 0;
      close(a, g_edge - base);
      if (a.write)
        write_effect(a);
      else
        read_check(a, rdata);
      return 1;
    endfunction

    // An access cut short by a reg_clk reset: performed within bound edges if exactly, else perhaps.
    function void access_abort(access a, bit exactly, int bound);
      reg_kind_e kind;
      int g, idx;
      a.done = 1;
      a.aborted = 1;
      if (cur == a)
        cur = null;
      if (!a.write)
        rdata_known = 0;
      if (!a.armed || !a.write)
        return;
      kind = decode(a.addr, g, idx);
      if (exactly) begin
        close(a, a.x_lo + bound);
        write_effect(a);
        return;
      end
      if (kind == R_SHADOW && a.wdata[4:0] <= SPARE) begin
        shadow_alt[g][idx] = a.wdata[4:0];
        shadow_maybe[g][idx] = 1;
      end else
        fail("bench: an access that may or may not be performed must be a valid SHADOW write");
    endfunction

    // DATA CHECK
    // One engine's outputs as seen after the current edge.
    function void check_beat(int e, logic valid, logic first, logic [174:0] data);
      int u, k, f, j, q, t_tap;
      hyp keep [$];
      string first_err;
      if (!live || now_t - FIRST_BEAT - 8 * e < 0) begin
        if (valid !== 1'b0)
          fail($sformatf("engine %0d valid is %b before its first beat", e, valid));
        if (first !== 1'b0)
          fail($sformatf("engine %0d first is %b while valid is low", e, first));
        return;
      end
      u = now_t - FIRST_BEAT - 8 * e;
      k = u % 32;
      f = u / 32;
      j = k / 4;
      q = k % 4;
      t_tap = DEPTH + 1 + 32 * f + 8 * e + j;
      if (valid !== 1'b1)
        fail($sformatf("engine %0d valid is %b at beat %0d of frame %0d", e, valid, k, f));
      if (first !== (k == 0))
        fail($sformatf("engine %0d first is %b at beat %0d of frame %0d", e, first, k, f));
      beats++;
      first_err = "";
      foreach (hyps[h]) begin
        bit ok = 1;
        for (int i = 0; i < 25; i++) begin
          int n = 25 * q + i;
          int g = n % 4;
          int s = n / 4;
          int sl = slice_of(f, g, s, hyps[h]);
          bit [6:0] v0, v1;
          bit two;
          logic [6:0] got;
          tap_values(g, sl, t_tap, v0, v1, two);
          got = data[7 * i +: 7];
          if (got !== v0 && !(two && got === v1)) begin
            ok = 0;
            if (first_err == "")
              first_err = $sformatf("engine %0d frame %0d beat %0d (row %0d, quarter %0d) sample %0d: got %0d, expected %0d%s from group %0d slot %0d slice %0d",
                                    e, f, k, 8 * e + j, q, i, got, v0,
                                    two ? $sformatf(" or %0d", v1) : "", g, s, sl);
          end
        end
        if (ok)
          keep.push_back(hyps[h]);
      end
      if (keep.size() == 0)
        fail(first_err);
      else
        hyps = keep;
      // Every third edge is enough to see each pairing and costs a third of the time.
      if (tally && hyps.size() == 1 && now_t % 3 == 0)
        tally_beat(f, q, t_tap, data);
    endfunction

    // SWEEP COVERAGE
    function void tally_beat(int f, int q, int t_tap, logic [174:0] data);
      for (int i = 0; i < 25; i++) begin
        int n = 25 * q + i;
        int g = n % 4;
        int s = n / 4;
        int sl = slice_of(f, g, s, hyps[0]);
        int code;
        bit certain;
        seen_ones[g][s][sl] |= data[7 * i +: 7];
        seen_zeros[g][s][sl] |= ~data[7 * i +: 7];
        code = code_at(g, sl, t_tap, certain);
        if (certain)
          seen_code[g][sl][code] = 1;
      end
    endfunction

    // Pairings of slot and slice without both values on every bit, and codes never seen, in checked beats.
    function int tally_gaps(output string first);
      int gaps = 0;
      first = "";
      for (int g = 0; g < 4; g++) begin
        for (int s = 0; s < SLOTS; s++)
          for (int k = 0; k < SLICES; k++)
            if (seen_ones[g][s][k] != 7'h7f || seen_zeros[g][s][k] != 7'h7f) begin
              if (gaps == 0)
                first = $sformatf("group %0d slot %0d slice %0d", g, s, k);
              gaps++;
            end
        for (int k = 0; k < SLICES; k++)
          for (int c = 0; c <= DEPTH; c++)
            if (!seen_code[g][k][c]) begin
              if (gaps == 0)
                first = $sformatf("group %0d slice %0d code %0d", g, k, c);
              gaps++;
            end
      end
      return gaps;
    endfunction

    // Capture edge, within the last 64, of the value seen from slice k of group g; -1 if none.
    function int find_capture(int g, int k, bit [6:0] value);
      for (int back = 0; back < 64; back++)
        if (hist[(base + now_t - back) % HIST][g][k] == value)
          return now_t - back;
      return -1;
    endfunction
  endclass

endpackage
