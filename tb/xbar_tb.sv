`timescale 1ns/1ps
`include "xbar_defs.vh"

module xbar_tb;
  import xbar_model_pkg::*;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   adc_ns;
  real   reg_ns;
  int    adc_ps;
  int    adc_lo_ps;
  int    reg_ps;
  int    reg_phase_ps;
  real   tick_ns;               // the host acts this long after each reg_clk edge
  real   watchdog_us;
  bit    verbose;

  // DUT PORTS
  logic         adc_clk;
  logic         adc_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [181:0] adc_group [4];
  wire  [174:0] mlse_data [4];
  wire          mlse_valid [4];
  wire          mlse_first [4];
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [23:0]  scan_in;
  wire  [23:0]  scan_out;

  xbar_top dut (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .adc_group0  (adc_group[0]),
    .adc_group1  (adc_group[1]),
    .adc_group2  (adc_group[2]),
    .adc_group3  (adc_group[3]),
    .mlse0_data  (mlse_data[0]),
    .mlse0_valid (mlse_valid[0]),
    .mlse0_first (mlse_first[0]),
    .mlse1_data  (mlse_data[1]),
    .mlse1_valid (mlse_valid[1]),
    .mlse1_first (mlse_first[1]),
    .mlse2_data  (mlse_data[2]),
    .mlse2_valid (mlse_valid[2]),
    .mlse2_first (mlse_first[2]),
    .mlse3_data  (mlse_data[3]),
    .mlse3_valid (mlse_valid[3]),
    .mlse3_first (mlse_first[3]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  xbar_model model;
  prng       rng;
  prng       data_rng;

  // ADC STIMULUS
  bit [6:0] sample_row [HIST][4][SLICES];   // by row, mod HIST
  int       recent [4][SLICES][128];         // uses of each value in the last 63 rows
  int       gen_row;
  int       first_row;
  int       g_edge;
  bit       adc_armed;
  int       adc_grace;
  bit       adc_fell;
  real      edge0_time;

  // REGISTER PORT
  access host_q [$];
  access host_cur;
  bit    reg_armed;
  int    reg_grace;
  bit    reg_fell;
  bit    prev_ack;
  logic [31:0] last_seen_rdata;
  bit    adc_window;                // from an adc_rst_n fall until edge 0 has passed
  int    adc_fall_regs;
  int    regs_since_fall;
  int    port_edges;                // reg_clk edges with reg_rst_n high since its last fall
  int    base_limit;
  int    shadow_limit;
  int    reset_extra;               // the port sees the adc_clk domain ready some cycles after edge 0
  int    accesses;
  int    ack_pulses;
  int    cut_reg;
  int    cut_adc;
  int    adc_resets;
  int    reg_resets;

  // MEASUREMENT
  bit    measuring;
  bit    measure_armed;
  int    window_frames;
  int    window_cycles;
  int    window_beats;
  bit    latency_on;
  int    latency_min;
  int    latency_max;
  int    latency_count;

  // SWAP EDGE
  longint lag_lo [2];               // ps from acceptance to the performing edge, writes then reads
  longint lag_hi [2];
  int     gap_regs;                 // reg_clk cycles from a commit's acceptance to the next access
  int     read_hits [7];            // STATUS reads from three edges before a swap to three after
  int     clear_hits [3];           // clears one edge before a swap, on it and after it

  function automatic int ridx(int row);
    return ((row % HIST) + HIST) % HIST;
  endfunction

  function automatic int edges_for_regs(int n);
    return int'($ceil(n * reg_ns / adc_ns)) + 1;
  endfunction

  // RUN CONTROL
  function automatic void stop_fail(string msg);
    $display("ERROR %0.3f ns: %s", $realtime, msg);
    $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic finish_run();
    wait_idle();
    wait_frames(3);
    if (!model.quiet())
      model.fail("a map swap was never seen in the data");
    $display("SUMMARY test=%s seed=%0d beats=%0d accesses=%0d swaps=%0d adc_resets=%0d reg_resets=%0d cut_by_adc_reset=%0d cut_by_reg_reset=%0d",
             test_name, seed, model.beats, accesses, model.swaps, adc_resets, reg_resets, cut_adc, cut_reg);
    if (model.beats == 0)
      model.fail("no beat was checked");
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS AND START
  initial begin
    string text;
    test_name = "workload";
    seed = 1;
    adc_ns = 0.941;
    reg_ns = 8.0;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%s", text))
      adc_ns = text.atoreal();
    // Register-heavy runs slow adc_clk so that a frame spans many register accesses.
    if ($value$plusargs("adc_ns=%s", text))
      adc_ns = text.atoreal();
    if ($value$plusargs("reg_ns=%s", text))
      reg_ns = text.atoreal();
    adc_ps = int'(adc_ns * 1000.0 + 0.5);
    adc_lo_ps = adc_ps - adc_ps / 2;
    reg_ps = int'(reg_ns * 1000.0 + 0.5);

    model = new(test_name);
    rng = new(seed);
    data_rng = new(seed * 7919 + 17);
    reg_phase_ps = 1000 + rng.below(reg_ps);
    tick_ns = reg_ns / 8.0;
    base_limit = 12 + int'($ceil(4.0 * adc_ns / reg_ns));
    shadow_limit = base_limit + int'($ceil(2.0 * ROWS * adc_ns / reg_ns)) + 4;
    reset_extra = 6 + int'($ceil(40.0 * adc_ns / reg_ns));
    watchdog_us = 400.0;

    adc_clk = 0;
    reg_clk = 0;
    adc_rst_n = 1;
    reg_rst_n = 1;
    adc_fell = 0;
    reg_fell = 0;
    adc_armed = 0;
    reg_armed = 0;
    adc_grace = 0;
    reg_grace = 0;
    adc_window = 1;
    adc_fall_regs = 0;
    regs_since_fall = 0;
    port_edges = 0;
    edge0_time = -1.0;
    prev_ack = 0;
    last_seen_rdata = 0;
    host_cur = null;
    g_edge = 0;
    accesses = 0;
    ack_pulses = 0;
    cut_reg = 0;
    cut_adc = 0;
    adc_resets = 0;
    reg_resets = 0;
    measuring = 0;
    measure_armed = 0;
    window_frames = 0;
    window_cycles = 0;
    window_beats = 0;
    latency_on = 0;
    latency_min = NEVER;
    latency_max = -1;
    latency_count = 0;
    lag_lo = '{0, 0};
    lag_hi = '{1000000, 1000000};
    gap_regs = 0;
    read_hits = '{default: 0};
    clear_hits = '{default: 0};
    scan_en = 0;
    scan_in = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    for (int g = 0; g < 4; g++) begin
      adc_group[g] = 0;
      for (int k = 0; k < SLICES; k++)
        for (int v = 0; v < 128; v++)
          recent[g][k][v] = 0;
    end
    first_row = -DEPTH - 2;
    gen_row = first_row;

    $display("RUN test=%s seed=%0d adc_clk=%0.3f ns reg_clk=%0.3f ns", test_name, seed, adc_ns, reg_ns);
    fork
      forever begin
        #(adc_lo_ps / 1000.0) adc_clk = 1;
        #((adc_ps - adc_lo_ps) / 1000.0) adc_clk = 0;
      end
      begin
        #(reg_phase_ps / 1000.0);
        forever begin
          reg_clk = 1;
          #((reg_ps / 2) / 1000.0) reg_clk = 0;
          #((reg_ps - reg_ps / 2) / 1000.0);
        end
      end
      begin
        #(watchdog_us * 1000.0);
        stop_fail("watchdog: the run did not finish");
      end
    join_none

    // Both resets fall just after time 0, so that the start is a true edge in every simulator.
    #0.1;
    adc_rst_n = 0;
    reg_rst_n = 0;
    adc_fell = 1;
    reg_fell = 1;

    case (test_name)
      "workload":   test_workload();
      "swap":       test_swap();
      "sweep":      test_sweep();
      "delays":     test_delays();
      "adc_reset":  test_adc_reset();
      "reg_reset":  test_reg_reset();
      "collisions": test_collisions();
      "mixed":      test_mixed();
      default:      stop_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // ADC SIDE
  function automatic void new_row(int row);
    for (int g = 0; g < 4; g++)
      for (int k = 0; k < SLICES; k++) begin
        int v;
        if (row - 63 >= first_row)
          recent[g][k][sample_row[ridx(row - 63)][g][k]]--;
        v = data_rng.below(128);
        while (recent[g][k][v] != 0)
          v = (v + 1 + data_rng.below(7)) % 128;
        recent[g][k][v]++;
        sample_row[ridx(row)][g][k] = 7'(v);
      end
  endfunction

  // Slice k with code d presents row r so that its tap register loads it with the rest of the row.
  function automatic void drive_adc();
    int capture = g_edge + 1;
    while (gen_row <= capture) begin
      new_row(gen_row);
      gen_row++;
    end
    for (int g = 0; g < 4; g++) begin
      logic [181:0] word;
      for (int k = 0; k < SLICES; k++) begin
        bit [6:0] v = sample_row[ridx(capture - DEPTH + model.dcode[g][k])][g][k];
        word[7 * k +: 7] = v;
        model.hist[capture % HIST][g][k] = v;
      end
      adc_group[g] = word;
    end
  endfunction

  always @(posedge adc_clk) begin
    bit effect;
    g_edge++;
    effect = !adc_rst_n || adc_fell;
    adc_fell = 0;
    // Scan shift moves every flop of a stitched netlist, so outputs are judged
    // again only from the third reset edge after scan_en falls.
    if (scan_en) begin
      adc_grace = 0;
      adc_armed = 0;
    end
    // From a random start, outputs are judged from the third edge of the first reset on.
    if (effect && adc_grace < 3)
      adc_grace++;
    else if (effect)
      adc_armed = 1;
    if (adc_armed) begin
      model.edge_event(g_edge, effect, adc_rst_n);
      if (model.live && g_edge == model.base)
        edge0_time = $realtime;
    end
  end

  always @(negedge adc_clk) begin
    if (adc_armed) begin
      for (int e = 0; e < 4; e++)
        model.check_beat(e, mlse_valid[e], mlse_first[e], mlse_data[e]);
      measure();
      if (model.errors >= model.max_errors)
        stop_fail("too many errors");
    end
    drive_adc();
    scan_in = 24'(rng.next());
  end

  // MEASUREMENT
  // Latency of the sample with the longest corner-turn wait (row 8e + 7, quarter 3) from a slice at delay D.
  function automatic void measure_latency(int e, int f);
    int t_tap = DEPTH + 1 + 32 * f + 8 * e + 7;
    for (int i = 0; i < 25; i++) begin
      int n = 75 + i;
      int g = n % 4;
      int s = n / 4;
      int sl = model.slice_of(f, g, s, model.hyps[0]);
      bit certain;
      if (model.code_at(g, sl, t_tap, certain) == DEPTH && certain) begin
        int capture = model.find_capture(g, sl, mlse_data[e][7 * i +: 7]);
        int latency;
        if (capture < 0) begin
          model.fail($sformatf("engine %0d frame %0d: sample %0d not found in the last 64 captures", e, f, n));
          return;
        end
        latency = model.now_t - capture;
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        latency_count++;
        return;
      end
    end
  endfunction

  function automatic void measure();
    int u0 = model.now_t - FIRST_BEAT;
    if (!model.live)
      return;
    if (measure_armed && !measuring && u0 >= 0 && u0 % 32 == 0) begin
      measuring = 1;
      measure_armed = 0;
      window_cycles = 0;
      window_beats = 0;
    end
    if (measuring) begin
      for (int e = 0; e < 4; e++)
        if (mlse_valid[e] === 1'b1)
          window_beats++;
      window_cycles++;
      if (window_cycles == 32 * window_frames)
        measuring = 0;
    end
    if (latency_on && model.recs.size() == 0)
      for (int e = 0; e < 4; e++) begin
        int u = model.now_t - FIRST_BEAT - 8 * e;
        if (u >= 0 && u % 32 == 31)
          measure_latency(e, u / 32);
      end
  endfunction

  // REGISTER PORT HOST
  // Samples reg_ack as the host will at the next edge, and drives what it presents after that edge.
  function automatic void idle_bus();
    reg_req = 0;
    reg_write = rng.chance(50);
    reg_addr = 12'(rng.next());
    reg_wdata = rng.next();
  endfunction

  function automatic void present(access a);
    int g, idx;
    if (verbose)
      $display("%0.3f present %s 0x%03h 0x%08h edge %0d live %0d", $realtime, a.write ? "W" : "R", a.addr, a.wdata,
               model.now_t, model.live);
    reg_req = 1;
    reg_write = a.write;
    reg_addr = a.addr;
    reg_wdata = a.wdata;
    a.presented = 1;
    a.accept_ns = $realtime - tick_ns + reg_ns;
    a.cycles = 0;
    a.limit = base_limit;
    if (a.write && decode(a.addr, g, idx) == R_SHADOW && a.wdata[4:0] <= SPARE)
      a.limit = shadow_limit;
    if (!reg_rst_n || adc_window || !model.live)
      a.limit += reset_extra;
    model.access_start(a, g_edge);
    host_cur = a;
  endfunction

  function automatic void host_step(bit reset_edge, bit blocked);
    logic        ack;
    logic [31:0] rdata;
    ack = reg_ack;
    rdata = reg_rdata;
    if (verbose && rdata !== last_seen_rdata)
      $display("%0.3f rdata 0x%08h ack %b", $realtime, rdata, ack);
    // reg_rdata is not reset and moves only for a read.
    if (model.rdata_known && rdata !== last_seen_rdata && !(host_cur != null && !host_cur.write))
      model.fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h with no read under way", last_seen_rdata, rdata));
    last_seen_rdata = rdata;
    if (ack === 1'b1)
      ack_pulses++;
    if (reg_armed) begin
      if (ack !== 1'b0 && ack !== 1'b1)
        model.fail("reg_ack is unknown");
      else if (ack) begin
        if (reset_edge)
          model.fail("reg_ack high after an edge that sees reg_rst_n asserted");
        if (blocked)
          model.fail("reg_ack high while the port must wait for the adc_clk domain to leave reset");
        if (prev_ack)
          model.fail("reg_ack high for two cycles");
        if (host_cur == null)
          model.fail("reg_ack with no access outstanding");
      end
    end
    prev_ack = ack === 1'b1;
    // The access seen acknowledged here stays on the bus until the next step.
    if (host_cur != null) begin
      if (ack === 1'b1) begin
        if (verbose)
          $display("%0.3f ack 0x%03h rdata 0x%08h edge %0d live %0d", $realtime, host_cur.addr, rdata, model.now_t,
                   model.live);
        if (host_cur.cut_adc)
          cut_adc++;
        void'(model.access_done(host_cur, rdata, g_edge, regs_since_fall < 3));
        host_cur = null;
        accesses++;
      end else begin
        if (reg_rst_n && !adc_window && model.live)
          host_cur.cycles++;
        if (host_cur.cycles > host_cur.limit)
          stop_fail($sformatf("access to 0x%03h not acknowledged within %0d reg_clk cycles",
                              host_cur.addr, host_cur.limit));
      end
    end else if (host_q.size() > 0)
      present(host_q.pop_front());
    else
      idle_bus();
  endfunction

  always @(posedge reg_clk) begin
    bit effect;
    bit blocked;
    effect = !reg_rst_n || reg_fell;
    reg_fell = 0;
    if (scan_en) begin
      reg_grace = 0;
      reg_armed = 0;
    end
    if (effect && reg_grace < 3)
      reg_grace++;
    else if (effect)
      reg_armed = 1;
    if (regs_since_fall < 1000)
      regs_since_fall++;
    // Two synchronizer flops and the synchronous reset hold the port until the third edge with
    // reg_rst_n high, so the adc_clk domain cannot see an access before that edge.
    if (!reg_rst_n)
      port_edges = 0;
    else if (effect)
      port_edges = 1;
    else if (port_edges < 3)
      port_edges++;
    if (port_edges == 3 && model.port_held)
      model.port_release(g_edge);
    if (adc_window) begin
      adc_fall_regs++;
      if (edge0_time >= 0.0 && edge0_time < $realtime)
        adc_window = 0;
    end
    blocked = adc_window && adc_fall_regs >= 3;
    #(tick_ns);
    host_step(effect, blocked);
  end

  // ACCESS HELPERS
  function automatic access post(bit write, bit [11:0] addr, bit [31:0] wdata);
    access a = new(write, addr, wdata);
    host_q.push_back(a);
    return a;
  endfunction

  task automatic finish_access(access a);
    while (!a.done)
      @(posedge reg_clk);
  endtask

  task automatic wait_presented(access a);
    while (!a.presented) begin
      @(posedge reg_clk);
      #(tick_ns + 0.01);
    end
  endtask

  task automatic wr(bit [11:0] addr, bit [31:0] wdata);
    access a = post(1, addr, wdata);
    finish_access(a);
  endtask

  task automatic rd(bit [11:0] addr);
    access a = post(0, addr, 0);
    finish_access(a);
  endtask

  task automatic set_delay(int g, int k, int code);
    wr(delay_addr(g, k), code);
  endtask

  task automatic set_shadow(int g, int s, int v);
    wr(shadow_addr(g, s), v);
  endtask

  task automatic commit();
    wr(`XBAR_ADDR_COMMIT, 1);
  endtask

  task automatic wait_adc(int n);
    repeat (n) @(negedge adc_clk);
  endtask

  task automatic wait_reg(int n);
    repeat (n) @(posedge reg_clk);
  endtask

  task automatic wait_frames(int n);
    wait_adc(32 * n);
  endtask

  task automatic wait_idle();
    while (host_cur != null || host_q.size() > 0)
      @(posedge reg_clk);
  endtask

  task automatic wait_quiet();
    wait_idle();
    while (!model.quiet())
      @(negedge adc_clk);
  endtask

  // Until every engine streams.
  task automatic wait_live();
    while (!(model.live && model.now_t >= FIRST_BEAT + 24 + 2))
      @(negedge adc_clk);
  endtask

  // RESETS
  function automatic real edge_distance(real now_ps, real offset_ps, real period_ps);
    real x = now_ps - offset_ps;
    real m = x - period_ps * $floor(x / period_ps);
    return m < period_ps - m ? m : period_ps - m;
  endfunction

  // Keeps reset edges clear of both clocks and of the host's own step.
  task automatic safe_point();
    forever begin
      // through a variable, as in a product $realtime comes in whole ns
      real now_ns = $realtime;
      real now_ps = now_ns * 1000.0;
      if (edge_distance(now_ps, adc_lo_ps, adc_ps) > 30.0 &&
          edge_distance(now_ps, reg_phase_ps, reg_ps) > 30.0 &&
          edge_distance(now_ps, reg_phase_ps + tick_ns * 1000.0, reg_ps) > 30.0)
        break;
      #0.037;
    end
  endtask

  task automatic adc_reset_on();
    safe_point();
    adc_rst_n = 0;
    if (verbose)
      $display("%0.3f adc_rst_n falls", $realtime);
    adc_fell = 1;
    adc_window = 1;
    adc_fall_regs = 0;
    regs_since_fall = 0;
    edge0_time = -1.0;
    adc_resets++;
    if (host_cur != null)
      host_cur.limit += reset_extra;
  endtask

  task automatic adc_reset_off();
    safe_point();
    if (verbose)
      $display("%0.3f adc_rst_n rises", $realtime);
    adc_rst_n = 1;
  endtask

  task automatic adc_reset_pulse(real hold_ns);
    adc_reset_on();
    #(hold_ns);
    adc_reset_off();
  endtask

  // A host in the reset domain lets go of its access; one accepted over a cycle earlier is still made.
  task automatic reg_reset_on(bit drop);
    safe_point();
    // An ack raised at the last edge has completed the access; the next step takes it.
    if (host_cur != null && drop && reg_ack !== 1'b1) begin
      bit exactly = $realtime - host_cur.accept_ns > reg_ns;
      model.access_abort(host_cur, exactly, edges_for_regs(20));
      cut_reg++;
      host_cur = null;
    end
    reg_rst_n = 0;
    if (verbose)
      $display("%0.3f reg_rst_n falls", $realtime);
    reg_fell = 1;
    model.port_held = 1;
    reg_resets++;
    if (drop || host_cur == null)
      reg_req = 0;
    if (host_cur != null)
      host_cur.limit += reset_extra;
  endtask

  task automatic reg_reset_off();
    safe_point();
    if (verbose)
      $display("%0.3f reg_rst_n rises", $realtime);
    reg_rst_n = 1;
  endtask

  task automatic reg_reset_pulse(real hold_ns, bit drop);
    reg_reset_on(drop);
    #(hold_ns);
    reg_reset_off();
  endtask

  // scan_en is pulsed while both domains are held in reset, and reset is held on after it.
  task automatic power_up(int order);
    wait_reg(1);
    scan_en = 1;
    wait_reg(1);
    scan_en = 0;
    wait_reg(3 + rng.below(3));
    case (order)
      0: begin
        reg_reset_off();
        wait_reg(2 + rng.below(4));
        adc_reset_off();
      end
      1: begin
        adc_reset_off();
        wait_adc(3 + rng.below(20));
        reg_reset_off();
      end
      default: begin
        reg_reset_off();
        #(adc_ns * 0.37);
        adc_reset_off();
      end
    endcase
  endtask

  // CONFIGURATION HELPERS
  // Random delays over a share of the slices of each group, with 0 and D both present.
  task automatic random_delays(int percent);
    for (int g = 0; g < 4; g++) begin
      int at_depth = rng.below(SLICES);
      int at_zero = (at_depth + 1 + rng.below(SLICES - 1)) % SLICES;
      for (int k = 0; k < SLICES; k++) begin
        int code = model.dcode[g][k];
        if (k == at_depth)
          code = DEPTH;
        else if (k == at_zero)
          code = 0;
        else if (rng.chance(percent))
          code = rng.below(DEPTH + 1);
        if (code != model.dcode[g][k])
          set_delay(g, k, code);
      end
    end
  endtask

  // One failed slice per group replaced by the spare, and a few slots exchanged.
  task automatic random_map(int exchanges);
    for (int g = 0; g < 4; g++) begin
      bit [4:0] m [SLOTS];
      for (int s = 0; s < SLOTS; s++)
        m[s] = model.shadow[g][s];
      m[rng.below(SLOTS)] = SPARE;
      for (int x = 0; x < exchanges; x++) begin
        int a = rng.below(SLOTS);
        int b = rng.below(SLOTS);
        bit [4:0] t = m[a];
        m[a] = m[b];
        m[b] = t;
      end
      for (int s = 0; s < SLOTS; s++)
        if (m[s] != model.shadow[g][s])
          set_shadow(g, s, m[s]);
    end
  endtask

  task automatic read_config_sample(int count);
    repeat (count) begin
      int g = rng.below(4);
      case (rng.below(3))
        0: rd(shadow_addr(g, rng.below(SLOTS)));
        1: rd(active_addr(g, rng.below(SLOTS)));
        default: rd(delay_addr(g, rng.below(SLICES)));
      endcase
    end
  endtask

  task automatic read_all(bit shadows, bit actives, bit delays);
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (shadows)
          rd(shadow_addr(g, s));
        if (actives)
          rd(active_addr(g, s));
      end
      if (delays)
        for (int k = 0; k < SLICES; k++)
          rd(delay_addr(g, k));
    end
  endtask

  task automatic read_top();
    rd(`XBAR_ADDR_ID);
    rd(`XBAR_ADDR_STATUS);
    rd(`XBAR_ADDR_COMMIT);
    rd(`XBAR_ADDR_SNAPSHOT);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int frames = 24;
    power_up(0);
    wait_live();
    random_delays(50);
    random_map(2);
    // Group 0 slot 24 carries sample 96, in quarter 3, so its slice sets the figure.
    if (model.dcode[0][model.shadow[0][24]] != DEPTH)
      set_delay(0, model.shadow[0][24], DEPTH);
    commit();
    wait_quiet();
    wait_frames(2);
    window_frames = frames;
    measure_armed = 1;
    latency_on = 1;
    while (measure_armed || measuring)
      @(negedge adc_clk);
    latency_on = 0;
    if (window_beats * 25 % window_cycles == 0)
      $display("FIGURE samples_per_cycle %0d", window_beats * 25 / window_cycles);
    else
      $display("FIGURE samples_per_cycle %0.3f", real'(window_beats * 25) / window_cycles);
    if (window_beats * 25 != 100 * window_cycles)
      model.fail($sformatf("%0d samples in %0d cycles, expected 100 a cycle", window_beats * 25, window_cycles));
    if (latency_count < 4 * (frames - 1))
      model.fail($sformatf("latency measured only %0d times", latency_count));
    if (latency_min != latency_max)
      model.fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (latency_max != DEPTH + 35)
      model.fail($sformatf("latency %0d cycles, expected D + 35 = %0d", latency_max, DEPTH + 35));
    $display("FIGURE latency_cycles %0d", latency_max);
    read_config_sample(6);
  endtask

  // SWAP
  task automatic test_swap();
    int g, s, v;
    power_up(1);
    wait_live();
    random_delays(30);

    // spare replaces one slice in group 1
    s = rng.below(SLOTS);
    set_delay(1, SPARE, rng.below(DEPTH + 1));
    set_shadow(1, s, SPARE);
    wait_adc(rng.below(32));
    commit();
    wait_quiet();
    rd(active_addr(1, s));
    rd(`XBAR_ADDR_STATUS);

    // all four groups at once
    for (g = 0; g < 4; g++) begin
      set_delay(g, SPARE, rng.below(DEPTH + 1));
      set_shadow(g, rng.below(SLOTS), SPARE);
    end
    wait_adc(rng.below(32));
    commit();
    wait_quiet();
    read_config_sample(4);

    // spare moves between groups, its delay set before the swap
    for (int round = 0; round < 6; round++) begin
      int groups = 1 + rng.below(4);
      for (int n = 0; n < groups; n++) begin
        g = rng.below(4);
        s = rng.below(SLOTS);
        if (rng.chance(40))
          set_delay(g, SPARE, rng.below(DEPTH + 1));
        v = rng.chance(50) ? SPARE : rng.below(SPARE + 1);
        set_shadow(g, s, v);
      end
      wait_adc(rng.below(40));
      commit();
      if (rng.chance(50))
        rd(`XBAR_ADDR_STATUS);
      wait_quiet();
      rd(active_addr(g, s));
    end

    // back to the identity in every group
    for (g = 0; g < 4; g++)
      for (s = 0; s < SLOTS; s++)
        if (model.shadow[g][s] != s)
          set_shadow(g, s, s);
    commit();
    wait_quiet();
    rd(`XBAR_ADDR_COMMIT);
    read_config_sample(4);

    swap_flag_frames();
  endtask

  // SWEEP
  // Slot s takes slice s + round in every group, so each slot meets every slice. Codes move on
  // every second round, and a slice is left out of the map in one round only, so it carries
  // every code in a mapped round.
  task automatic test_sweep();
    string gap;
    int gaps;
    power_up(2);
    wait_live();
    model.tally = 1;
    for (int round = 0; round < SLICES; round++) begin
      if (round % 2 == 0)
        for (int g = 0; g < 4; g++)
          for (int k = 0; k < SLICES; k++)
            if (model.dcode[g][k] != (k + g + round / 2) % (DEPTH + 1))
              set_delay(g, k, (k + g + round / 2) % (DEPTH + 1));
      for (int g = 0; g < 4; g++)
        for (int s = 0; s < SLOTS; s++)
          if (model.shadow[g][s] != (s + round) % SLICES)
            set_shadow(g, s, (s + round) % SLICES);
      if (round > 0) begin
        wait_adc(rng.below(32));
        commit();
        wait_quiet();
      end
      if (round == SLICES / 2)
        read_all(0, 0, 1);
    end
    wait_frames(6);
    model.tally = 0;
    gaps = model.tally_gaps(gap);
    if (gaps > 0)
      model.fail($sformatf("sweep left %0d pairings or codes unchecked, first %s", gaps, gap));
    read_all(1, 1, 1);
  endtask

  // DELAYS
  task automatic test_delays();
    power_up(2);
    wait_live();
    random_map(1);
    commit();
    wait_quiet();

    // neighbours at 0 and D
    for (int g = 0; g < 4; g++) begin
      int s = rng.below(SLOTS - 1);
      set_delay(g, model.shadow[g][s], 0);
      set_delay(g, model.shadow[g][s + 1], DEPTH);
    end
    wait_frames(2);

    for (int n = 0; n < 40; n++) begin
      int g = rng.below(4);
      int k = rng.below(SLICES);
      int pick = rng.below(100);
      bit [31:0] wdata;
      if (pick < 25)
        wdata = 0;
      else if (pick < 50)
        wdata = DEPTH;
      else if (pick < 70)
        wdata = rng.below(DEPTH + 1);
      else if (pick < 80)
        wdata = DEPTH + 1;
      else if (pick < 88)
        wdata = DEPTH + 1 + rng.below(15 - DEPTH);
      else
        // bits above [3:0] are ignored
        wdata = (rng.next() & 32'hffff_fff0) | rng.below(16);
      wr(delay_addr(g, k), wdata);
      if (rng.chance(60))
        rd(delay_addr(g, k));
      if (rng.chance(25))
        rd(`XBAR_ADDR_STATUS);
      if (rng.chance(10))
        wr(`XBAR_ADDR_CONTROL, 1);
      wait_adc(rng.below(40));
    end

    read_all(0, 0, 1);
    wr(delay_addr(0, 0), DEPTH + 1);
    rd(delay_addr(0, 0));
    rd(`XBAR_ADDR_STATUS);
    wr(`XBAR_ADDR_CONTROL, 1);
    rd(`XBAR_ADDR_STATUS);
    wait_frames(2);
  endtask

  // ADC_CLK RESET
  task automatic reset_case_op(int op, int g, int k, output access a);
    case (op)
      0: a = post(1, delay_addr(g, k), 1 + rng.below(DEPTH));
      1: a = post(1, shadow_addr(g, k % SLOTS), SPARE);
      2: a = post(1, `XBAR_ADDR_COMMIT, 1);
      3: a = post(1, `XBAR_ADDR_CONTROL, 2);
      4: a = post(0, delay_addr(g, k), 0);
      default: a = post(0, `XBAR_ADDR_STATUS, 0);
    endcase
  endtask

  task automatic test_adc_reset();
    access a;
    power_up(0);
    wait_live();
    random_delays(40);
    random_map(1);
    commit();
    wait_quiet();
    wr(delay_addr(2, 3), DEPTH + 1);

    // in mid-traffic with the port idle
    wait_adc(rng.below(32));
    adc_reset_pulse(adc_ns * (3 + rng.below(20)));
    wait_live();
    read_top();
    read_config_sample(8);
    wr(`XBAR_ADDR_CONTROL, 2);
    rd(`XBAR_ADDR_SNAPSHOT);

    // in mid-handshake, at steps of half a reg_clk cycle from the presenting edge
    for (int step = 0; step < 12; step++) begin
      int g = rng.below(4);
      int k = rng.below(SLICES);
      random_delays(10);
      wr(shadow_addr(g, rng.below(SLOTS)), rng.below(SLICES));
      wait_reg(rng.below(3));
      reset_case_op(step % 6, g, k, a);
      wait_presented(a);
      #(reg_ns * (step / 2) + reg_ns * 0.45 + (step % 2) * reg_ns * 0.5);
      adc_reset_pulse(adc_ns * (2 + rng.below(12)));
      finish_access(a);
      wait_live();
      if (a.write && step % 6 == 0)
        rd(a.addr);
      if (a.write && step % 6 == 1)
        rd(a.addr);
      rd(`XBAR_ADDR_STATUS);
    end

    // an access presented during the reset
    fork
      adc_reset_pulse(reg_ns * 12);
    join_none
    wait_reg(4);
    wr(delay_addr(1, 7), DEPTH);
    rd(delay_addr(1, 7));
    wait_live();

    // an access in the first cycle after the reset ends
    adc_reset_on();
    wait_reg(5);
    adc_reset_off();
    a = post(1, shadow_addr(3, 4), 9);
    finish_access(a);
    rd(shadow_addr(3, 4));
    wait_live();

    // a commit pending when the reset falls is dropped
    set_shadow(0, 5, SPARE);
    commit();
    adc_reset_pulse(adc_ns * 5);
    wait_live();
    rd(active_addr(0, 5));
    rd(shadow_addr(0, 5));
    rd(`XBAR_ADDR_STATUS);
    wait_frames(2);

    // a shadow write held behind a pending swap when the reset falls
    set_shadow(2, 2, SPARE);
    commit();
    a = post(1, shadow_addr(2, 3), SPARE);
    wait_presented(a);
    #(reg_ns * 2.5);
    adc_reset_pulse(adc_ns * 7);
    finish_access(a);
    wait_live();
    rd(shadow_addr(2, 3));
    rd(shadow_addr(2, 2));
    rd(active_addr(2, 2));

    // a pulse shorter than a cycle
    wait_adc(rng.below(20));
    adc_reset_pulse(adc_ns * 0.3);
    wait_live();
    read_top();
    wr(`XBAR_ADDR_CONTROL, 2);
    rd(`XBAR_ADDR_SNAPSHOT);
    wait_frames(3);

    swap_flag_adc_reset();
    read_only_adc_reset();
  endtask

  // REG_CLK RESET
  task automatic reg_reset_case(access a, real after_accept_ns);
    wait_presented(a);
    #(a.accept_ns - $realtime + after_accept_ns);
    if (!a.done)
      reg_reset_pulse(reg_ns * (2 + rng.below(4)), 1);
    wait_reg(24);
  endtask

  task automatic test_reg_reset();
    access a;
    int g, k;
    power_up(1);
    wait_live();
    random_delays(40);
    random_map(2);
    commit();
    wait_quiet();

    // with the port idle: the datapath and the map carry on
    reg_reset_pulse(reg_ns * 5.3, 1);
    wait_reg(3);
    read_top();
    read_config_sample(6);

    // writes cut more than a cycle after acceptance are made exactly once
    for (int n = 0; n < 10; n++) begin
      wait_idle();
      wait_reg(10);
      g = rng.below(4);
      k = rng.below(SLICES);
      case (n % 5)
        0: a = post(1, delay_addr(g, k), (model.dcode[g][k] + 1 + rng.below(DEPTH)) % (DEPTH + 1));
        1: a = post(1, shadow_addr(g, k % SLOTS), (model.shadow[g][k % SLOTS] + 1) % SLICES);
        2: begin
          set_shadow(g, k % SLOTS, (model.shadow[g][k % SLOTS] + 3) % SLICES);
          wait_reg(10);
          a = post(1, `XBAR_ADDR_COMMIT, 1);
        end
        3: begin
          wr(delay_addr(g, k), 15);
          wait_reg(10);
          a = post(1, `XBAR_ADDR_CONTROL, 1);
        end
        default: a = post(1, `XBAR_ADDR_CONTROL, 2);
      endcase
      reg_reset_case(a, reg_ns * (1.3 + 0.25 * (n / 5)));
      if (n % 5 == 0) rd(delay_addr(g, k));
      if (n % 5 == 1) rd(shadow_addr(g, k % SLOTS));
      if (n % 5 == 2) wait_quiet();
      if (n % 5 == 4) rd(`XBAR_ADDR_SNAPSHOT);
      rd(`XBAR_ADDR_STATUS);
    end

    // a write cut within a cycle of acceptance is made at most once
    for (int n = 0; n < 3; n++) begin
      wait_idle();
      wait_reg(10);
      g = rng.below(4);
      k = rng.below(SLOTS);
      a = post(1, shadow_addr(g, k), (model.shadow[g][k] + 5) % SLICES);
      reg_reset_case(a, reg_ns * (0.2 + 0.3 * n));
      rd(shadow_addr(g, k));
    end

    // A commit cut short lets the next access meet its pending swap at nominal clocks.
    for (int n = 0; n < 4; n++) begin
      wait_idle();
      g = rng.below(4);
      k = rng.below(SLOTS);
      set_shadow(g, k, (model.shadow[g][k] + 1 + rng.below(SPARE)) % SLICES);
      wait_reg(10);
      wait_adc(rng.below(32));
      a = post(1, `XBAR_ADDR_COMMIT, 1);
      wait_presented(a);
      #(a.accept_ns - $realtime + reg_ns * 1.4);
      if (!a.done)
        reg_reset_pulse(reg_ns * 0.6, 1);
      case (n % 3)
        0: set_shadow(g, (k + 1) % SLOTS, (model.shadow[g][(k + 1) % SLOTS] + 2) % SLICES);
        1: begin
          commit();
          set_shadow(g, (k + 2) % SLOTS, SPARE);
        end
        default: begin
          wr(shadow_addr(g, k), 30);
          rd(`XBAR_ADDR_STATUS);
        end
      endcase
      wait_quiet();
      rd(active_addr(g, k));
      rd(active_addr(g, (k + 1) % SLOTS));
      rd(active_addr(g, (k + 2) % SLOTS));
    end
    commit();
    wait_quiet();

    // A request held across the reset is served after it. The delay write goes to a mapped slice
    // with a new code, so the data show the edge at which it was accepted.
    wait_idle();
    reg_reset_on(1);
    wait_reg(2);
    k = model.active_slice(3, 9);
    a = post(1, delay_addr(3, k), (model.dcode[3][k] + 1 + rng.below(DEPTH)) % (DEPTH + 1));
    wait_reg(4);
    reg_reset_off();
    finish_access(a);
    rd(delay_addr(3, k));

    // an access in the first cycle after the reset ends
    reg_reset_on(1);
    wait_reg(3);
    reg_reset_off();
    a = post(1, shadow_addr(1, 12), 0);
    finish_access(a);
    rd(shadow_addr(1, 12));
    wait_reg(10);
    reg_reset_on(1);
    wait_reg(3);
    reg_reset_off();
    k = model.active_slice(2, 17);
    a = post(1, delay_addr(2, k), (model.dcode[2][k] + 1 + rng.below(DEPTH)) % (DEPTH + 1));
    finish_access(a);
    rd(delay_addr(2, k));

    // both resets together, and a request held across them
    wait_reg(10);
    fork
      adc_reset_pulse(reg_ns * 3);
    join_none
    reg_reset_on(1);
    wait_reg(2);
    a = post(1, delay_addr(0, 4), 2);
    wait_reg(2);
    reg_reset_off();
    finish_access(a);
    wait_live();
    read_top();
    rd(delay_addr(0, 4));
    wait_frames(2);

    swap_flag_reg_reset();
    read_only_reg_reset();
  endtask

  // COLLISIONS
  task automatic test_collisions();
    access a;
    bit [11:0] unused [13] = '{12'h005, 12'h0ff, 12'h119, 12'h11f, 12'h139, 12'h13f, 12'h15a, 12'h17f,
                              12'h180 + 12'h019, 12'h2ff, 12'h300, 12'h7ff, 12'hfff};
    bit [11:0] delay_alias [6] = '{12'h04c, 12'h0d3, 12'h341, 12'h3d8, 12'h959, 12'h6c7};

    // an access in the first cycle after reg_rst_n ends, while adc_clk is still in reset
    wait_reg(4);
    reg_reset_off();
    a = post(0, `XBAR_ADDR_ID, 0);
    wait_reg(3);
    adc_reset_off();
    finish_access(a);
    wait_live();

    // reset values
    read_top();
    rd(`XBAR_ADDR_CONTROL);
    for (int g = 0; g < 4; g++) begin
      for (int s = 0; s < SLOTS; s++) begin
        rd(shadow_addr(g, s));
        rd(active_addr(g, s));
      end
      for (int k = 0; k < SLICES; k++)
        rd(delay_addr(g, k));
    end

    // read-only registers ignore writes and set STATUS[3]
    wr(`XBAR_ADDR_ID, 32'h1234_5678);
    wr(`XBAR_ADDR_STATUS, 32'hffff_ffff);
    wr(`XBAR_ADDR_SNAPSHOT, 32'h0000_00ff);
    wr(active_addr(1, 3), 7);
    wr(active_addr(3, 24), SPARE);
    read_top();
    rd(active_addr(1, 3));

    // unused addresses
    foreach (unused[i]) begin
      if (rng.chance(50))
        rd(unused[i]);
      else
        wr(unused[i], rng.next());
      rd(`XBAR_ADDR_STATUS);
      if (i % 3 == 2) begin
        wr(`XBAR_ADDR_CONTROL, 1);
        rd(`XBAR_ADDR_STATUS);
      end
    end
    wr(`XBAR_ADDR_CONTROL, 1);

    // Outside the group space, an address whose bits [6:0] name a DELAY entry is unused. Each
    // write carries a new code for the slice that bits 9, 7 and 4:0 would pick, so that a
    // write that leaked into it shows on the read-back and in the data.
    foreach (delay_alias[i]) begin
      int g = int'({delay_alias[i][9], delay_alias[i][7]});
      int k = int'(delay_alias[i][4:0]);
      wr(delay_alias[i], (model.dcode[g][k] + 1 + rng.below(DEPTH)) % (DEPTH + 1));
      rd(`XBAR_ADDR_STATUS);
      rd(delay_alias[i]);
      rd(`XBAR_ADDR_STATUS);
      rd(delay_addr(g, k));
      wr(`XBAR_ADDR_CONTROL, 1);
    end

    // map entries above 25 and bits above [4:0]
    wr(shadow_addr(2, 6), 26);
    rd(shadow_addr(2, 6));
    rd(`XBAR_ADDR_STATUS);
    wr(shadow_addr(0, 1), 32'hffff_ffff);
    wr(shadow_addr(3, 0), 32'hffff_ff03);
    rd(shadow_addr(3, 0));
    wr(delay_addr(2, 2), DEPTH + 1);
    rd(`XBAR_ADDR_STATUS);
    wr(`XBAR_ADDR_CONTROL, 1);
    rd(`XBAR_ADDR_STATUS);

    // COMMIT with [0] = 0
    wr(`XBAR_ADDR_COMMIT, 0);
    wr(`XBAR_ADDR_COMMIT, 32'hffff_fffe);
    rd(`XBAR_ADDR_COMMIT);
    rd(`XBAR_ADDR_STATUS);
    wait_frames(3);
    rd(active_addr(3, 0));

    // snapshots of the frame counter
    wr(`XBAR_ADDR_CONTROL, 2);
    rd(`XBAR_ADDR_SNAPSHOT);
    wait_frames(5);
    rd(`XBAR_ADDR_SNAPSHOT);
    wr(`XBAR_ADDR_CONTROL, 3);
    rd(`XBAR_ADDR_SNAPSHOT);
    rd(`XBAR_ADDR_STATUS);

    // requests that meet a pending swap
    for (int trial = 0; trial < 12; trial++) begin
      int g = rng.below(4);
      int s = rng.below(SLOTS);
      int g2 = rng.below(4);
      int s2 = rng.below(SLOTS);
      set_shadow(g, s, (model.shadow[g][s] + 1 + rng.below(SPARE)) % SLICES);
      wait_adc(rng.below(32));
      commit();
      case (trial % 4)
        0: begin
          set_shadow(g2, s2, (model.shadow[g2][s2] + 1 + rng.below(SPARE)) % SLICES);
          rd(`XBAR_ADDR_STATUS);
        end
        1: begin
          commit();
          set_shadow(g2, s2, (model.shadow[g2][s2] + 1 + rng.below(SPARE)) % SLICES);
        end
        2: begin
          rd(`XBAR_ADDR_COMMIT);
          commit();
          rd(`XBAR_ADDR_STATUS);
        end
        default: begin
          wr(shadow_addr(g2, s2), 27 + rng.below(5));
          rd(`XBAR_ADDR_STATUS);
          wr(`XBAR_ADDR_CONTROL, 1);
        end
      endcase
      wait_quiet();
      wait_frames(2);
      rd(active_addr(g, s));
      rd(active_addr(g2, s2));
      rd(shadow_addr(g2, s2));
      rd(`XBAR_ADDR_COMMIT);
    end

    // the held entries reach the map with the next commit
    commit();
    wait_quiet();
    read_config_sample(6);
    wait_frames(2);

    read_only_idle();
    read_only_traffic();
    swap_edges();
  endtask

  // READ-ONLY REGISTERS
  // ID, STATUS, SNAPSHOT, then an ACTIVE entry of groups 0 to 3.
  function automatic bit [11:0] read_only_addr(int pick);
    case (pick)
      0: return `XBAR_ADDR_ID;
      1: return `XBAR_ADDR_STATUS;
      2: return `XBAR_ADDR_SNAPSHOT;
      default: return active_addr(pick - 3, rng.below(SLOTS));
    endcase
  endfunction

  // An ACTIVE write takes a slice that is neither the active nor the shadow entry, so a
  // write that leaked into either bank would show on the read-back.
  function automatic bit [31:0] read_only_data(bit [11:0] addr);
    int g, s;
    bit [31:0] data = rng.next();
    if (decode(addr, g, s) == R_ACTIVE)
      do
        data[4:0] = 5'(rng.below(SLICES));
      while (data[4:0] == model.active_slice(g, s) || data[4:0] == model.shadow[g][s]);
    return data;
  endfunction

  // The bus idles after the acknowledge, so a second one would find no access.
  task automatic read_only_write(bit [11:0] addr, bit [31:0] wdata);
    int seen = ack_pulses;
    wr(addr, wdata);
    wait_reg(3);
    if (ack_pulses != seen + 1)
      model.fail($sformatf("write to read-only 0x%03h gave %0d acknowledges", addr, ack_pulses - seen));
  endtask

  task automatic read_back(bit [11:0] addr);
    int g, s;
    rd(addr);
    if (decode(addr, g, s) == R_ACTIVE)
      rd(shadow_addr(g, s));
  endtask

  task automatic check_read_only(bit [11:0] addr, bit [31:0] wdata);
    rd(addr);
    read_only_write(addr, wdata);
    rd(`XBAR_ADDR_STATUS);
    read_back(addr);
    wr(`XBAR_ADDR_CONTROL, 1);
    rd(`XBAR_ADDR_STATUS);
  endtask

  task automatic read_only_idle();
    // every read-only register, each write judged alone
    wr(`XBAR_ADDR_CONTROL, 1);
    check_read_only(`XBAR_ADDR_ID, 32'hffff_ffff);
    check_read_only(`XBAR_ADDR_ID, 32'h0000_0000);
    check_read_only(`XBAR_ADDR_STATUS, 32'hffff_ffff);
    wr(`XBAR_ADDR_CONTROL, 2);
    check_read_only(`XBAR_ADDR_SNAPSHOT, 32'hffff_ffff);
    check_read_only(`XBAR_ADDR_SNAPSHOT, 32'h0000_0000);
    for (int g = 0; g < 4; g++)
      for (int s = 0; s < SLOTS; s++)
        check_read_only(active_addr(g, s), read_only_data(active_addr(g, s)));

    // a STATUS write keeps the other flags
    wr(shadow_addr(2, 9), 26 + rng.below(6));
    wr(delay_addr(2, 9), DEPTH + 1 + rng.below(15 - DEPTH));
    check_read_only(`XBAR_ADDR_STATUS, 32'h0000_0000);

    // reads, and writes to CONTROL and the writable registers, leave STATUS[3] clear
    rd(`XBAR_ADDR_ID);
    rd(`XBAR_ADDR_SNAPSHOT);
    rd(active_addr(rng.below(4), rng.below(SLOTS)));
    rd(`XBAR_ADDR_CONTROL);
    rd(`XBAR_ADDR_STATUS);
    wr(`XBAR_ADDR_CONTROL, 2);
    wr(`XBAR_ADDR_COMMIT, 0);
    set_shadow(1, 4, model.shadow[1][4]);
    set_delay(1, 4, model.dcode[1][4]);
    rd(`XBAR_ADDR_STATUS);
    rd(`XBAR_ADDR_STATUS);
  endtask

  // Each write follows a commit, so at this clock ratio it often meets the pending swap,
  // and an ACTIVE write goes to the slot being swapped.
  task automatic read_only_traffic();
    for (int trial = 0; trial < 21; trial++) begin
      int pick = trial % 7;
      int g = pick < 3 ? rng.below(4) : pick - 3;
      int s = rng.below(SLOTS);
      int k = rng.below(SLICES);
      bit [11:0] addr = pick < 3 ? read_only_addr(pick) : active_addr(g, s);
      set_delay(g, k, rng.below(DEPTH + 1));
      set_shadow(g, s, (model.shadow[g][s] + 1 + rng.below(SPARE)) % SLICES);
      if (trial % 3 == 0)
        wr(delay_addr(g, k), DEPTH + 1);
      wait_adc(rng.below(32));
      commit();
      read_only_write(addr, read_only_data(addr));
      rd(`XBAR_ADDR_STATUS);
      read_back(addr);
      wr(`XBAR_ADDR_CONTROL, trial % 2 == 0 ? 1 : 3);
      rd(`XBAR_ADDR_STATUS);
      wait_quiet();
      rd(active_addr(g, s));
      if (pick == 2)
        rd(`XBAR_ADDR_SNAPSHOT);
    end
    wait_frames(2);
  endtask

  // In the first cycle after the reset ends, as the last access before a reset, and cut
  // by a reset at phases spread over the handshake.
  task automatic read_only_adc_reset();
    access a;
    for (int pick = 0; pick < 7; pick++) begin
      bit [11:0] addr = read_only_addr(pick);
      adc_reset_on();
      wait_reg(2 + rng.below(4));
      adc_reset_off();
      read_only_write(addr, read_only_data(addr));
      wait_live();
      rd(`XBAR_ADDR_STATUS);
      read_back(addr);

      read_only_write(addr, read_only_data(addr));
      wait_adc(rng.below(32));
      adc_reset_pulse(adc_ns * (2 + rng.below(12)));
      wait_live();
      rd(`XBAR_ADDR_STATUS);

      a = post(1, addr, read_only_data(addr));
      wait_presented(a);
      #(reg_ns * (0.45 + 0.8 * pick));
      adc_reset_pulse(adc_ns * (2 + rng.below(12)));
      finish_access(a);
      wait_live();
      rd(`XBAR_ADDR_STATUS);
      read_back(addr);
    end
    wait_frames(2);
  endtask

  // In the first cycle after the reset ends, held across it, and cut by it more than a
  // cycle after acceptance.
  task automatic read_only_reg_reset();
    access a;
    wr(`XBAR_ADDR_CONTROL, 1);
    for (int pick = 0; pick < 7; pick++) begin
      bit [11:0] addr = read_only_addr(pick);
      rd(addr);
      reg_reset_on(1);
      wait_reg(3);
      reg_reset_off();
      read_only_write(addr, read_only_data(addr));
      rd(`XBAR_ADDR_STATUS);
      read_back(addr);
      wr(`XBAR_ADDR_CONTROL, 1);

      reg_reset_on(1);
      wait_reg(2);
      a = post(1, addr, read_only_data(addr));
      wait_reg(4);
      reg_reset_off();
      finish_access(a);
      rd(`XBAR_ADDR_STATUS);
      wr(`XBAR_ADDR_CONTROL, 1);

      wait_reg(10);
      a = post(1, addr, read_only_data(addr));
      reg_reset_case(a, reg_ns * (1.3 + 0.1 * pick));
      rd(`XBAR_ADDR_STATUS);
      read_back(addr);
      wr(`XBAR_ADDR_CONTROL, 1);
      rd(`XBAR_ADDR_STATUS);
    end
    wait_frames(2);
  endtask

  // SWAP FLAG
  task automatic read_status(output bit [31:0] value);
    access a = post(0, `XBAR_ADDR_STATUS, 0);
    finish_access(a);
    value = a.rdata;
  endtask

  task automatic check_swap_flag(access a, bit value, string when);
    if (a.aborted || a.rdata[4] !== value)
      model.fail($sformatf("STATUS read 0x%08h %s, expected swap flag %0d", a.rdata, when, value));
  endtask

  task automatic expect_swap_flag(bit value, string when);
    access a = post(0, `XBAR_ADDR_STATUS, 0);
    finish_access(a);
    check_swap_flag(a, value, when);
  endtask

  function automatic int last_frame();
    return model.tl_from[model.tl_from.size() - 1];
  endfunction

  // The model may settle a commit's frame from its timing alone, before the swap is made.
  task automatic wait_swapped();
    wait_quiet();
    while (model.now_t <= made_edge(last_frame()) + MARGIN)
      @(negedge adc_clk);
  endtask

  // One active entry changes, so that the data show the frame of the swap.
  task automatic swap_one();
    int g = rng.below(4);
    int s = rng.below(SLOTS);
    set_shadow(g, s, (model.active_slice(g, s) + 1 + rng.below(SPARE)) % SLICES);
    commit();
    wait_swapped();
  endtask

  task automatic swap_flag_frames();
    wr(`XBAR_ADDR_CONTROL, 1);
    expect_swap_flag(0, "after a clear");
    swap_one();
    expect_swap_flag(1, "after a swap");
    wait_frames(5);
    expect_swap_flag(1, "five frames after a swap");

    // writes that clear nothing
    wr(`XBAR_ADDR_CONTROL, 2);
    wr(`XBAR_ADDR_CONTROL, 32'hffff_fffe);
    wr(`XBAR_ADDR_STATUS, 32'hffff_ffff);
    wr(`XBAR_ADDR_COMMIT, 0);
    wait_frames(2);
    expect_swap_flag(1, "after writes that clear nothing");

    wr(`XBAR_ADDR_CONTROL, 1);
    expect_swap_flag(0, "after a clear");
    wait_frames(3);
    expect_swap_flag(0, "three frames after a clear");

    // a commit of the active map still makes a swap
    commit();
    wait_swapped();
    expect_swap_flag(1, "after a swap that changed no entry");
    wr(`XBAR_ADDR_CONTROL, 3);
    rd(`XBAR_ADDR_SNAPSHOT);
    expect_swap_flag(0, "after a clear with a snapshot");
  endtask

  // In traffic with the port idle, in the first cycle after the reset ends, and in mid-read.
  task automatic swap_flag_adc_reset();
    access a;
    swap_one();
    expect_swap_flag(1, "after a swap");
    wait_adc(rng.below(32));
    adc_reset_pulse(adc_ns * (2 + rng.below(12)));
    wait_live();
    expect_swap_flag(0, "after an adc_clk reset");

    swap_one();
    adc_reset_on();
    wait_reg(2 + rng.below(4));
    adc_reset_off();
    a = post(0, `XBAR_ADDR_STATUS, 0);
    finish_access(a);
    check_swap_flag(a, 0, "in the first cycle after an adc_clk reset");
    wait_live();

    swap_one();
    a = post(0, `XBAR_ADDR_STATUS, 0);
    wait_presented(a);
    #(reg_ns * (0.5 + 0.1 * rng.below(30)));
    adc_reset_pulse(adc_ns * (2 + rng.below(12)));
    finish_access(a);
    wait_live();
    expect_swap_flag(0, "after an adc_clk reset in mid-read");
    wait_frames(2);
  endtask

  // In traffic with the port idle, in the first cycle after the reset ends, and cutting a read
  // and a clear more than a cycle after acceptance.
  task automatic swap_flag_reg_reset();
    access a;
    swap_one();
    expect_swap_flag(1, "after a swap");
    wait_adc(rng.below(32));
    reg_reset_pulse(reg_ns * (2 + rng.below(4)), 1);
    wait_reg(3);
    expect_swap_flag(1, "after a reg_clk reset");

    reg_reset_on(1);
    wait_reg(3);
    reg_reset_off();
    a = post(0, `XBAR_ADDR_STATUS, 0);
    finish_access(a);
    check_swap_flag(a, 1, "in the first cycle after a reg_clk reset");

    wait_reg(10);
    a = post(0, `XBAR_ADDR_STATUS, 0);
    reg_reset_case(a, reg_ns * 1.5);
    expect_swap_flag(1, "after a read cut by a reg_clk reset");

    wait_reg(10);
    a = post(1, `XBAR_ADDR_CONTROL, 1);
    reg_reset_case(a, reg_ns * 1.5);
    expect_swap_flag(0, "after a clear cut by a reg_clk reset");
    wait_frames(2);
  endtask

  // SWAP EDGE
  // An access to a top register is taken as performed at the first adc_clk edge after its
  // accepting reg_clk edge plus a fixed lag, one for writes and one for reads. The bench narrows
  // each lag from the frame that a commit reaches and from the pending flag that a read returns,
  // then accepts an access where it must land on a chosen edge around a swap. A lag that no
  // longer fits what is seen stops the run, as the edges could not be placed.
  localparam int LAG_WRITE = 0;
  localparam int LAG_READ = 1;

  function automatic longint edge_ps(int g);
    return longint'(adc_lo_ps) + longint'(g - 1) * adc_ps;
  endfunction

  function automatic int edge_after(longint t);
    if (t < adc_lo_ps)
      return 1;
    return int'((t - adc_lo_ps) / adc_ps) + 2;
  endfunction

  function automatic longint reg_edge_after(longint t);
    return reg_phase_ps + ((t - reg_phase_ps) / reg_ps + 1) * reg_ps;
  endfunction

  function automatic longint to_ps(real ns);
    return longint'(ns * 1000.0);
  endfunction

  // $realtime goes through a variable, as the simulator takes it in whole ns inside a product.
  function automatic longint now_ps();
    real now_ns = $realtime;
    return to_ps(now_ns);
  endfunction

  // Accepting edges stay 60 ps from every adc_clk edge, so that no order between the two rests
  // on the simulator.
  function automatic bit apart(longint t);
    longint m = (t - adc_lo_ps) % adc_ps;
    return m >= 60 && adc_ps - m >= 60;
  endfunction

  // performing edge, 0 while the lag leaves two
  function automatic int placed_edge(longint t, int kind);
    int first = edge_after(t + lag_lo[kind]);
    if (!apart(t) || edge_after(t + lag_hi[kind] - 1) != first)
      return 0;
    return first;
  endfunction

  // performed by edge g, or after it
  function automatic void learn_lag(longint t, int kind, int g, bit by_then);
    longint bound = edge_ps(g) - t;
    if (!apart(t))
      return;
    if (by_then && bound < lag_hi[kind])
      lag_hi[kind] = bound;
    if (!by_then && bound > lag_lo[kind])
      lag_lo[kind] = bound;
    if (lag_lo[kind] >= lag_hi[kind])
      stop_fail($sformatf("%s of top registers are not performed a fixed time after acceptance",
                          kind == LAG_WRITE ? "writes" : "reads"));
  endfunction

  // commit that reached frame f
  function automatic void learn_commit(longint t, int f);
    learn_lag(t, LAG_WRITE, model.base + made_edge(f), 1);
    learn_lag(t, LAG_WRITE, model.base + made_edge(f - 1), 0);
  endfunction

  // frame a commit certainly reaches, or -1
  function automatic int commit_frame(longint t);
    int first = edge_after(t + lag_lo[LAG_WRITE]) - model.base;
    int last = edge_after(t + lag_hi[LAG_WRITE] - 1) - model.base;
    int f = swap_frame(first);
    if (!apart(t) || made_edge(f) < last)
      return -1;
    return f;
  endfunction

  function automatic string around(int offset);
    if (offset == 0)
      return "on a swap's edge";
    return $sformatf("%0d edge%s %s a swap's edge", offset < 0 ? -offset : offset, offset == 1 || offset == -1 ? "" : "s",
                     offset < 0 ? "before" : "after");
  endfunction

  // Slots over the next 16 frames. Each frame offers about one new phase between a swap's edge
  // and the reg_clk edges.
  function automatic int horizon();
    return 16 * ROWS * adc_ps / reg_ps;
  endfunction

  function automatic longint miss(longint bound, int kind);
    longint middle = (lag_lo[kind] + lag_hi[kind]) / 2;
    return bound > middle ? bound - middle : middle - bound;
  endfunction

  // commit slot splitting the write lag
  function automatic bit plan_commit(output longint c, output int f);
    longint first = reg_edge_after(now_ps()) + reg_ps;
    longint best = -1;
    for (int n = 0; n < horizon() && (best < 0 || best > (lag_hi[LAG_WRITE] - lag_lo[LAG_WRITE]) / 4); n++) begin
      longint slot = first + longint'(n) * reg_ps;
      int near = swap_frame(edge_after(slot + (lag_lo[LAG_WRITE] + lag_hi[LAG_WRITE]) / 2) - model.base);
      for (int k = near - 1; k <= near; k++) begin
        longint bound = edge_ps(model.base + made_edge(k)) - slot;
        if (apart(slot) && bound > lag_lo[LAG_WRITE] && bound < lag_hi[LAG_WRITE] &&
            (best < 0 || miss(bound, LAG_WRITE) < best)) begin
          best = miss(bound, LAG_WRITE);
          c = slot;
          f = k;
        end
      end
    end
    return best >= 0;
  endfunction

  // Commit slot c certain of frame f, and slot p gap_regs cycles later, which either lands offset
  // edges from the made edge of f or splits the lag.
  function automatic bit plan_slots(int kind, bit placed, int offset, output longint c, output longint p,
                                    output int f);
    longint first = reg_edge_after(now_ps()) + reg_ps;
    longint best = -1;
    for (int n = 0; n < horizon() && (best < 0 || best > (lag_hi[kind] - lag_lo[kind]) / 4); n++) begin
      longint slot = first + longint'(n) * reg_ps;
      longint next = slot + longint'(gap_regs) * reg_ps;
      int frame = commit_frame(slot);
      int made;
      longint bound;
      if (frame < 0)
        continue;
      made = model.base + made_edge(frame);
      bound = edge_ps(made) - next;
      if (placed && placed_edge(next, kind) == made + offset) begin
        c = slot;
        p = next;
        f = frame;
        return 1;
      end
      if (!placed && apart(next) && bound > lag_lo[kind] && bound < lag_hi[kind] &&
          (best < 0 || miss(bound, kind) < best)) begin
        best = miss(bound, kind);
        c = slot;
        p = next;
        f = frame;
      end
    end
    return best >= 0;
  endfunction

  // access accepted at t
  task automatic slot_access(longint t, bit write, bit [11:0] addr, bit [31:0] wdata, int kind, output access a);
    while (now_ps() < t - reg_ps)
      @(posedge reg_clk);
    a = post(write, addr, wdata);
    finish_access(a);
    // accept_ns counts reg_ns, a ps short of the cycle that the clock runs
    if (reg_edge_after(to_ps(a.accept_ns) - reg_ps / 2) != t)
      stop_fail($sformatf("access to 0x%03h presented for the edge at %0d ps, planned for %0d ps",
                          addr, to_ps(a.accept_ns), t));
    learn_lag(t, kind, model.base + a.x_hi, 1);
  endtask

  // flags cleared, one entry changed, port idle
  task automatic edge_setup(bit flag_unused);
    int g = rng.below(4);
    int s = rng.below(SLOTS);
    wr(`XBAR_ADDR_CONTROL, 1);
    set_shadow(g, s, (model.active_slice(g, s) + 1 + rng.below(SPARE)) % SLICES);
    if (flag_unused)
      rd(12'h005);
    wait_reg(4);
  endtask

  // The commit's acknowledge comes late enough to leave no room for the next access only while
  // gap_regs is still too short, so the trial is dropped and the gap grows.
  task automatic commit_in_slot(longint c, longint p, output bit in_time);
    access a;
    slot_access(c, 1, `XBAR_ADDR_COMMIT, 1, LAG_WRITE, a);
    in_time = now_ps() <= p - 4 * reg_ps;
    if (!in_time)
      gap_regs++;
  endtask

  // The first commit goes to the next slot, and its acknowledge bounds the lag for the others.
  task automatic learn_write_trial(bit first, output bit found);
    longint c;
    int f;
    access a;
    edge_setup(0);
    found = 1;
    if (first)
      c = reg_edge_after(now_ps()) + reg_ps;
    else
      found = plan_commit(c, f);
    if (!found)
      return;
    slot_access(c, 1, `XBAR_ADDR_COMMIT, 1, LAG_WRITE, a);
    if (gap_regs < int'((now_ps() - c) / reg_ps) + 4)
      gap_regs = int'((now_ps() - c) / reg_ps) + 4;
    wait_swapped();
    if (!first && last_frame() != f && last_frame() != f + 1)
      model.fail($sformatf("commit accepted at %0d ps swapped at frame %0d, planned for %0d or %0d",
                           c, last_frame(), f, f + 1));
    learn_commit(c, last_frame());
  endtask

  // frame reached, as planned
  task automatic settle_commit(longint c, int f, output bit as_planned);
    wait_swapped();
    as_planned = last_frame() == f;
    if (!as_planned)
      model.fail($sformatf("commit accepted at %0d ps swapped at frame %0d, certain of %0d", c, last_frame(), f));
    learn_commit(c, last_frame());
  endtask

  task automatic learn_read_trial(output bit found);
    longint c, p;
    int f;
    bit in_time;
    bit as_planned;
    access a;
    edge_setup(0);
    found = plan_slots(LAG_READ, 0, 0, c, p, f);
    if (!found)
      return;
    commit_in_slot(c, p, in_time);
    if (in_time)
      slot_access(p, 0, `XBAR_ADDR_STATUS, 0, LAG_READ, a);
    settle_commit(c, f, as_planned);
    if (in_time && as_planned)
      learn_lag(p, LAG_READ, model.base + made_edge(f), a.rdata[0]);
  endtask

  // A read returns the state that one edge leaves, and the register block takes it at the next
  // edge, which the read lag places. So a read placed offset edges from a swap's edge is taken
  // offset + 1 edges from it. One placed before the swap's edge sees the pending flag, one on it
  // or after it the swap flag, and none sees both clear.
  task automatic place_read(int offset, output bit placed);
    longint c, p;
    int f;
    bit in_time;
    bit as_planned;
    access a;
    edge_setup(0);
    placed = plan_slots(LAG_READ, 1, offset + 1, c, p, f);
    if (!placed)
      return;
    commit_in_slot(c, p, in_time);
    if (in_time)
      slot_access(p, 0, `XBAR_ADDR_STATUS, 0, LAG_READ, a);
    settle_commit(c, f, as_planned);
    placed = in_time && as_planned;
    if (!placed)
      return;
    learn_lag(p, LAG_READ, model.base + made_edge(f), a.rdata[0]);
    if (a.rdata[0] === 1'b0 && a.rdata[4] === 1'b0)
      model.fail($sformatf("STATUS read %s returned 0x%08h: neither pending nor made", around(offset), a.rdata));
    else if (a.rdata[0] !== (offset < 0) || a.rdata[4] !== (offset >= 0))
      model.fail($sformatf("STATUS read %s returned 0x%08h", around(offset), a.rdata));
    read_hits[offset + 3]++;
  endtask

  // A clear performed offset edges from the swap's edge clears STATUS[3] and keeps STATUS[4]
  // unless it comes after the swap.
  task automatic place_clear(int offset, output bit placed);
    longint c, p;
    int f;
    bit in_time;
    bit as_planned;
    bit [31:0] status;
    access a;
    edge_setup(1);
    placed = plan_slots(LAG_WRITE, 1, offset, c, p, f);
    if (!placed)
      return;
    commit_in_slot(c, p, in_time);
    if (in_time)
      slot_access(p, 1, `XBAR_ADDR_CONTROL, 1, LAG_WRITE, a);
    settle_commit(c, f, as_planned);
    placed = in_time && as_planned;
    if (!placed)
      return;
    read_status(status);
    if (status[3] !== 1'b0 || status[4] !== (offset <= 0))
      model.fail($sformatf("STATUS 0x%08h after a clear %s", status, around(offset)));
    clear_hits[offset + 1]++;
  endtask

  // The commit and the placed access must fit in one frame, so adc_clk runs at 3 ns or slower,
  // as in the collisions run.
  task automatic swap_edges();
    int trials = 0;
    int clears [4] = '{0, -1, 1, 0};
    bit found;
    bit placed;

    // Each lag is narrowed to a sixth of a cycle, or as far as the swaps of the horizon allow.
    found = 1;
    for (int n = 0; n < 16 && found && (n == 0 || lag_hi[LAG_WRITE] - lag_lo[LAG_WRITE] > adc_ps / 6); n++) begin
      learn_write_trial(n == 0, found);
      trials++;
    end
    found = 1;
    for (int n = 0; n < 16 && found && lag_hi[LAG_READ] - lag_lo[LAG_READ] > adc_ps / 6; n++) begin
      learn_read_trial(found);
      trials++;
    end

    // STATUS on every edge from three before the swap to three after
    for (int offset = -3; offset <= 3; offset++)
      for (int n = 0; n < 4 && read_hits[offset + 3] == 0; n++)
        place_read(offset, placed);

    // clears before, on and after the swap's edge
    foreach (clears[i]) begin
      placed = 0;
      for (int n = 0; n < 4 && !placed; n++)
        place_clear(clears[i], placed);
    end

    $display("SWAP EDGE write lag %0d to %0d ps, read lag %0d to %0d ps after %0d swaps; reads at -3 to +3: %0d %0d %0d %0d %0d %0d %0d; clears at -1, 0, +1: %0d %0d %0d",
             lag_lo[LAG_WRITE], lag_hi[LAG_WRITE], lag_lo[LAG_READ], lag_hi[LAG_READ], trials,
             read_hits[0], read_hits[1], read_hits[2], read_hits[3], read_hits[4], read_hits[5], read_hits[6],
             clear_hits[0], clear_hits[1], clear_hits[2]);
    foreach (read_hits[i])
      if (read_hits[i] == 0)
        model.fail($sformatf("no STATUS read was placed %s", around(i - 3)));
    if (clear_hits[0] == 0 || clear_hits[1] < 2 || clear_hits[2] == 0)
      model.fail($sformatf("clears placed around a swap: %0d before, %0d on and %0d after, expected 1, 2 and 1",
                           clear_hits[0], clear_hits[1], clear_hits[2]));
    wr(`XBAR_ADDR_CONTROL, 1);
  endtask

  // MIXED
  task automatic test_mixed();
    int count = 90;
    power_up(rng.below(3));
    wait_live();
    for (int n = 0; n < count; n++) begin
      int pick = rng.below(100);
      int g = rng.below(4);
      int k = rng.below(SLICES);
      if (pick < 22) begin
        int code = rng.chance(85) ? rng.below(DEPTH + 1) : DEPTH + 1 + rng.below(15 - DEPTH);
        wr(delay_addr(g, k), code);
      end else if (pick < 40)
        wr(shadow_addr(g, k % SLOTS), rng.chance(90) ? rng.below(SLICES) : rng.below(32));
      else if (pick < 47)
        commit();
      else if (pick < 64) begin
        case (rng.below(6))
          0: rd(`XBAR_ADDR_STATUS);
          1: rd(`XBAR_ADDR_COMMIT);
          2: rd(`XBAR_ADDR_SNAPSHOT);
          3: rd(shadow_addr(g, k % SLOTS));
          4: rd(active_addr(g, k % SLOTS));
          default: rd(delay_addr(g, k));
        endcase
      end else if (pick < 69) begin
        bit [11:0] addr = 12'(rng.next());
        if (rng.chance(50))
          rd(addr);
        else
          wr(addr, rng.next());
      end else if (pick < 74)
        wr(`XBAR_ADDR_CONTROL, rng.below(4));
      else if (pick < 77)
        wr(rng.chance(50) ? `XBAR_ADDR_ID : active_addr(g, k % SLOTS), rng.next());
      else if (pick < 82) begin
        access a;
        wait_quiet();
        reset_case_op(rng.below(6), g, k, a);
        wait_presented(a);
        #(reg_ns * 0.1 * rng.below(60));
        adc_reset_pulse(adc_ns * (1 + rng.below(30)));
        finish_access(a);
        wait_live();
      end else if (pick < 86) begin
        access a;
        wait_quiet();
        wait_reg(10);
        a = post(1, delay_addr(g, k), rng.below(DEPTH + 1));
        reg_reset_case(a, reg_ns * (1.2 + 0.1 * rng.below(20)));
      end else
        wait_adc(rng.below(96));
    end
    wait_quiet();
    read_top();
    read_config_sample(12);
  endtask

endmodule
