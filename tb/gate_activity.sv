// Edge counts of the clock gates of a slice group, bound into every group beside the locked bench.

`include "xbar_defs.vh"

module group_gate_activity (
  input       adc_clk,
  input       rst_n,
  input       scan_en,
  input       map_swap,
  input       cfg_write,
  input [6:0] cfg_addr
);

  localparam SLOTS = `XBAR_SLOTS;
  localparam PARTS = 4;
  localparam [6:0] BANK_MASK = 7'h60;

  // EVENTS AT ADC_CLK
  // Scan shift opens every gate through its test enable, so an edge with
  // scan_en high counts as a reset edge. An unknown reset or scan_en counts
  // too, and a swap or write is counted only with rst_n known high.
  int edges = 0;
  int reset_edges = 0;
  int swaps = 0;
  int shadow_writes = 0;
  int delay_writes = 0;

  always @(posedge adc_clk) begin
    edges++;
    if (rst_n !== 1'b1 || scan_en !== 1'b0) begin
      reset_edges++;
    end else begin
      if (map_swap === 1'b1)
        swaps++;
      if (cfg_write === 1'b1 && (cfg_addr & BANK_MASK) === `XBAR_CFG_SHADOW)
        shadow_writes++;
      if (cfg_write === 1'b1 && (cfg_addr & BANK_MASK) === `XBAR_CFG_DELAY)
        delay_writes++;
    end
  end

  // GATED CLOCKS
  // A rise to unknown counts as a passed edge.
  int select_passed = 0;
  int shadow_passed = 0;
  int active_passed = 0;
  int delay_passed = 0;
  int part_passed [SLOTS][PARTS];

  always @(posedge u_crossbar.u_select_gate.gated_clk) select_passed++;
  always @(posedge u_cfg.u_shadow_gate.gated_clk) shadow_passed++;
  always @(posedge u_cfg.u_active_gate.gated_clk) active_passed++;
  always @(posedge u_cfg.u_delay_gate.gated_clk) delay_passed++;

  genvar s;
  genvar p;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      for (p = 0; p < PARTS; p = p + 1) begin : g_part
        always @(posedge u_crossbar.g_slot[s].g_part[p].u_part_gate.gated_clk)
          part_passed[s][p]++;
      end
    end
  endgenerate

  // COUNTS
  final begin
    $display("GATE EVENTS %m edges %0d reset %0d swaps %0d shadow_writes %0d delay_writes %0d",
             edges, reset_edges, swaps, shadow_writes, delay_writes);
    $display("GATE PASSED %m select %0d", select_passed);
    $display("GATE PASSED %m shadow %0d", shadow_passed);
    $display("GATE PASSED %m active %0d", active_passed);
    $display("GATE PASSED %m delay %0d", delay_passed);
    for (int slot = 0; slot < SLOTS; slot++)
      $display("GATE PARTS %m slot %0d %0d %0d %0d %0d", slot,
               part_passed[slot][0], part_passed[slot][1], part_passed[slot][2], part_passed[slot][3]);
  end

endmodule

bind slice_group group_gate_activity u_gate_activity (
  .adc_clk   (adc_clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .map_swap  (map_swap),
  .cfg_write (cfg_write),
  .cfg_addr  (cfg_addr)
);
