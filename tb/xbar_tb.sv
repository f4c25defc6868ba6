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
      real now_ps = $realtime * 1000.0;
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
  endtask

  // COLLISIONS
  task automatic test_collisions();
    access a;
    bit [11:0] unused [13] = '{12'h005, 12'h0ff, 12'h119, 12'h11f, 12'h139, 12'h13f, 12'h15a, 12'h17f,
                              12'h180 + 12'h019, 12'h2ff, 12'h300, 12'h7ff, 12'hfff};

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

    // read-only registers ignore writes and raise no flag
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
