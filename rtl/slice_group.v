// Slice group partition: delay alignment of 26 slices and their crossbar onto 25 slots.

`include "xbar_defs.vh"

module slice_group #(
  parameter DEPTH = `XBAR_DEPTH
) (
  input                             adc_clk,
  input                             rst_n,
  input  [`XBAR_GROUP_BITS-1:0]     adc_data,
  output [`XBAR_SLOT_BITS-1:0]      slot_data,
  input                             map_swap,
  input                             cfg_write,
  input  [6:0]                      cfg_addr,
  input  [4:0]                      cfg_wdata,
  output [4:0]                      cfg_rdata,
  input                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [`XBAR_GROUP_CHAINS-1:0]   scan_in,      // stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output [`XBAR_GROUP_CHAINS-1:0]   scan_out
);

  wire [`XBAR_SLOTS*5-1:0]    active_map;
  wire                        map_load;
  wire [`XBAR_SLICES*4-1:0]   delay_next;
  wire [`XBAR_GROUP_BITS-1:0] tap_data;

  // REGISTERS
  group_cfg u_cfg (
    .adc_clk    (adc_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .map_swap   (map_swap),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .active_map (active_map),
    .map_load   (map_load),
    .delay_next (delay_next)
  );

  // DELAY LINE
  group_delay_line #(
    .DEPTH (DEPTH)
  ) u_delay (
    .adc_clk    (adc_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .adc_data   (adc_data),
    .delay_next (delay_next),
    .tap_data   (tap_data)
  );

  // CROSSBAR
  group_crossbar u_crossbar (
    .adc_clk    (adc_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .tap_data   (tap_data),
    .active_map (active_map),
    .map_load   (map_load),
    .slot_data  (slot_data)
  );

  // SCAN
  assign scan_out = {`XBAR_GROUP_CHAINS{1'b0}};

endmodule
