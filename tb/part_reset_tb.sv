// Part registers of the slice group netlist after reset, from random and from all-ones flop states.

`timescale 1ns/1ps

module part_reset_tb;

  localparam int SLICES = 26;
  localparam int SLOTS = 25;
  localparam int BITS = 7;
  localparam int LATENCY = 4;        // edges from the input register to the slot register
  localparam int HISTORY = 64;
  localparam int SETTLE = 40;        // cycles compared after each step
  localparam int RESET_EDGES = 3;
  localparam int MOVED_SLOT = 3;
  localparam int MOVED_SLICE = 20;

  logic                   adc_clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic [SLICES*BITS-1:0] adc_data = '0;
  wire  [SLOTS*BITS-1:0]  slot_data;
  logic                   map_swap = 1'b0;
  logic                   cfg_write = 1'b0;
  logic [6:0]             cfg_addr = '0;
  logic [4:0]             cfg_wdata = '0;
  wire  [4:0]             cfg_rdata;
  wire  [3:0]             scan_out;

  slice_group dut (
    .adc_clk   (adc_clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .slot_data (slot_data),
    .map_swap  (map_swap),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  `include "part_reset_flops.svh"

  // REFERENCE
  // Each map holds from the first sample that stage 1 takes through it. A
  // sample is named by the edge that loads it into the input register.
  typedef logic [SLOTS*5-1:0] slot_map;

  int                     edge_count = 0;
  logic [SLICES*BITS-1:0] taken [HISTORY];
  int                     map_start [$];
  slot_map                map_value [$];
  int                     compare_from;
  bit                     reset_seen = 1'b0;

  function automatic slot_map own_map();
    slot_map value;
    for (int slot = 0; slot < SLOTS; slot++)
      value[slot*5 +: 5] = 5'(slot);
    return value;
  endfunction

  function automatic int slice_of(int sample, int slot);
    int index = 0;
    for (int entry = 0; entry < map_start.size(); entry++)
      if (map_start[entry] <= sample)
        index = entry;
    return map_value[index][slot*5 +: 5];
  endfunction

  // PHASE COUNTS
  string start_name;
  string phase_name;
  int    compared;
  int    wrong;
  int    stale;
  int    on_own;
  int    on_moved;
  string first_wrong;

  task automatic begin_phase(string name);
    phase_name = name;
    compared = 0;
    wrong = 0;
    stale = 0;
    on_own = 0;
    on_moved = 0;
    first_wrong = "";
  endtask

  task automatic end_phase();
    $display("PHASE %s %s compared %0d wrong %0d stale %0d on_own %0d on_moved %0d",
             start_name, phase_name, compared, wrong, stale, on_own, on_moved);
    if (first_wrong != "")
      $display("FIRST %s %s %s", start_name, phase_name, first_wrong);
  endtask

  function automatic void compare_slots();
    int sample = edge_count - LATENCY;
    for (int slot = 0; slot < SLOTS; slot++) begin
      int         slice = slice_of(sample, slot);
      logic [6:0] expected = taken[sample % HISTORY][slice*BITS +: BITS];
      logic [6:0] got = slot_data[slot*BITS +: BITS];
      compared++;
      if (slot == MOVED_SLOT && slice == MOVED_SLOT)
        on_own++;
      if (slot == MOVED_SLOT && slice == MOVED_SLICE)
        on_moved++;
      if (got !== expected) begin
        wrong++;
        if ((got & ~expected) !== 7'd0)
          stale++;
        if (first_wrong == "")
          first_wrong = $sformatf("edge %0d slot %0d got 0x%02h expected 0x%02h slice %0d",
                                  edge_count, slot, got, expected, slice);
      end
    end
  endfunction

  // CYCLE
  // The rising edge takes adc_data, the slot outputs are compared at the
  // falling edge, and the inputs change after it.
  task automatic cycle();
    taken[(edge_count + 1) % HISTORY] = adc_data;
    #0.5;
    adc_clk = 1'b1;
    edge_count++;
    if (!rst_n && !reset_seen) begin
      map_start.push_back(edge_count - 1);
      map_value.push_back(own_map());
    end
    reset_seen = !rst_n;
    if (rst_n && map_swap) begin
      slot_map moved = map_value[$];
      moved[MOVED_SLOT*5 +: 5] = 5'(MOVED_SLICE);
      map_start.push_back(edge_count + 1);
      map_value.push_back(moved);
    end
    #0.5;
    adc_clk = 1'b0;
    if (edge_count >= compare_from)
      compare_slots();
    for (int slice = 0; slice < SLICES; slice++)
      adc_data[slice*BITS +: BITS] = 7'($urandom);
  endtask

  task automatic reset_pulse();
    rst_n = 1'b0;
    repeat (RESET_EDGES) cycle();
    rst_n = 1'b1;
  endtask

  // RUN FROM ONE START STATE
  // The clock gate latches are not set: they are open while adc_clk is low,
  // so they take their enables from the flops before the first edge.
  task automatic run_from(string name, bit random_state);
    int flops_wrong;

    start_name = name;
    for (int flop = 0; flop < FLOPS; flop++)
      start_state[flop] = random_state ? 1'($urandom) : 1'b1;
    set_start_state();
    flops_wrong = wrong_start_state();
    $display("STATE %s flops %0d wrong %0d", start_name, FLOPS, flops_wrong);

    begin_phase("reset");
    compare_from = edge_count + 1 + LATENCY;
    reset_pulse();
    repeat (SETTLE) cycle();
    end_phase();

    begin_phase("swap");
    cfg_addr = 7'(MOVED_SLOT);
    cfg_wdata = 5'(MOVED_SLICE);
    cfg_write = 1'b1;
    cycle();
    cfg_write = 1'b0;
    repeat (4) cycle();
    map_swap = 1'b1;
    cycle();
    map_swap = 1'b0;
    repeat (SETTLE) cycle();
    end_phase();

    begin_phase("reset_after_swap");
    reset_pulse();
    repeat (SETTLE) cycle();
    end_phase();
  endtask

  initial begin
    $display("MOVE slot %0d slice %0d", MOVED_SLOT, MOVED_SLICE);
    run_from("random", 1'b1);
    run_from("ones", 1'b0);
    $display("PART RESET DONE");
    $finish;
  end

endmodule
