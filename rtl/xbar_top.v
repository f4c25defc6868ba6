// Top level of the slice crossbar: partitions, bus stations, frame timing, resets and the register port.

`include "xbar_defs.vh"

module xbar_top (
  input                             adc_clk,
  input                             adc_rst_n,
  input  [`XBAR_GROUP_BITS-1:0]     adc_group0,
  input  [`XBAR_GROUP_BITS-1:0]     adc_group1,
  input  [`XBAR_GROUP_BITS-1:0]     adc_group2,
  input  [`XBAR_GROUP_BITS-1:0]     adc_group3,
  output [`XBAR_SLOT_BITS-1:0]      mlse0_data,
  output                            mlse0_valid,
  output                            mlse0_first,
  output [`XBAR_SLOT_BITS-1:0]      mlse1_data,
  output                            mlse1_valid,
  output                            mlse1_first,
  output [`XBAR_SLOT_BITS-1:0]      mlse2_data,
  output                            mlse2_valid,
  output                            mlse2_first,
  output [`XBAR_SLOT_BITS-1:0]      mlse3_data,
  output                            mlse3_valid,
  output                            mlse3_first,
  input                             reg_clk,
  input                             reg_rst_n,
  input                             reg_req,
  input                             reg_write,
  input  [11:0]                     reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]                     reg_wdata,    // [31:5] are ignored by every register
  /* verilator lint_on UNUSEDSIGNAL */
  output                            reg_ack,
  output [31:0]                     reg_rdata,
  input                             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [`XBAR_SCAN_CHAINS-1:0]    scan_in,      // [23:20] stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output [`XBAR_SCAN_CHAINS-1:0]    scan_out
);

  wire [3:0]                  group_rst_n;
  wire                        turn_rst_n;
  wire                        top_rst_n;
  wire                        port_rst_n;
  wire [`XBAR_SLOT_BITS-1:0]  slot_data0;
  wire [`XBAR_SLOT_BITS-1:0]  slot_data1;
  wire [`XBAR_SLOT_BITS-1:0]  slot_data2;
  wire [`XBAR_SLOT_BITS-1:0]  slot_data3;
  wire [`XBAR_SLOT_BITS-1:0]  station_data0;
  wire [`XBAR_SLOT_BITS-1:0]  station_data1;
  wire [`XBAR_SLOT_BITS-1:0]  station_data2;
  wire [`XBAR_SLOT_BITS-1:0]  station_data3;
  wire [3:0]                  map_swap;
  wire                        frame_start;
  wire [31:0]                 frame_count;
  wire                        commit;
  wire                        swap_pending;
  wire                        swap_now;
  wire                        swap_busy;
  wire                        adc_ready;
  wire                        adc_ack;
  wire [31:0]                 adc_read_data;
  wire                        request;
  wire                        held_write;
  wire [11:0]                 held_addr;
  wire [4:0]                  held_wdata;
  wire [3:0]                  cfg_write;
  wire [6:0]                  cfg_addr;
  wire [4:0]                  cfg_wdata;
  wire [4:0]                  cfg_rdata0;
  wire [4:0]                  cfg_rdata1;
  wire [4:0]                  cfg_rdata2;
  wire [4:0]                  cfg_rdata3;

  // RESETS
  top_reset u_reset (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .group_rst_n (group_rst_n),
    .turn_rst_n  (turn_rst_n),
    .top_rst_n   (top_rst_n),
    .port_rst_n  (port_rst_n)
  );

  // SLICE GROUPS
  slice_group u_group0 (
    .adc_clk   (adc_clk),
    .rst_n     (group_rst_n[0]),
    .adc_data  (adc_group0),
    .slot_data (slot_data0),
    .map_swap  (map_swap[0]),
    .cfg_write (cfg_write[0]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata0),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  slice_group u_group1 (
    .adc_clk   (adc_clk),
    .rst_n     (group_rst_n[1]),
    .adc_data  (adc_group1),
    .slot_data (slot_data1),
    .map_swap  (map_swap[1]),
    .cfg_write (cfg_write[1]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata1),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  slice_group u_group2 (
    .adc_clk   (adc_clk),
    .rst_n     (group_rst_n[2]),
    .adc_data  (adc_group2),
    .slot_data (slot_data2),
    .map_swap  (map_swap[2]),
    .cfg_write (cfg_write[2]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata2),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  slice_group u_group3 (
    .adc_clk   (adc_clk),
    .rst_n     (group_rst_n[3]),
    .adc_data  (adc_group3),
    .slot_data (slot_data3),
    .map_swap  (map_swap[3]),
    .cfg_write (cfg_write[3]),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata3),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // BUS STATIONS
  top_bus_station u_station0 (
    .adc_clk  (adc_clk),
    .slot_in  (slot_data0),
    .slot_out (station_data0)
  );

  top_bus_station u_station1 (
    .adc_clk  (adc_clk),
    .slot_in  (slot_data1),
    .slot_out (station_data1)
  );

  top_bus_station u_station2 (
    .adc_clk  (adc_clk),
    .slot_in  (slot_data2),
    .slot_out (station_data2)
  );

  top_bus_station u_station3 (
    .adc_clk  (adc_clk),
    .slot_in  (slot_data3),
    .slot_out (station_data3)
  );

  // CORNER TURN
  corner_turn u_turn (
    .adc_clk     (adc_clk),
    .rst_n       (turn_rst_n),
    .slot_data0  (station_data0),
    .slot_data1  (station_data1),
    .slot_data2  (station_data2),
    .slot_data3  (station_data3),
    .frame_start (frame_start),
    .mlse0_data  (mlse0_data),
    .mlse0_valid (mlse0_valid),
    .mlse0_first (mlse0_first),
    .mlse1_data  (mlse1_data),
    .mlse1_valid (mlse1_valid),
    .mlse1_first (mlse1_first),
    .mlse2_data  (mlse2_data),
    .mlse2_valid (mlse2_valid),
    .mlse2_first (mlse2_first),
    .mlse3_data  (mlse3_data),
    .mlse3_valid (mlse3_valid),
    .mlse3_first (mlse3_first),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  // FRAME TIMING
  top_frame_timer u_timer (
    .adc_clk      (adc_clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .commit       (commit),
    .adc_ready    (adc_ready),
    .swap_pending (swap_pending),
    .swap_busy    (swap_busy),
    .frame_count  (frame_count),
    .map_swap     (map_swap),
    .swap_now     (swap_now),
    .frame_start  (frame_start)
  );

  // REGISTER BLOCK
  reg_block u_registers (
    .adc_clk      (adc_clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .ready        (adc_ready),
    .host_request (request),
    .host_write   (held_write),
    .host_addr    (held_addr),
    .host_wdata   (held_wdata),
    .ack          (adc_ack),
    .read_data    (adc_read_data),
    .swap_pending (swap_pending),
    .swap_busy    (swap_busy),
    .swap_now     (swap_now),
    .frame_count  (frame_count),
    .commit       (commit),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata0   (cfg_rdata0),
    .cfg_rdata1   (cfg_rdata1),
    .cfg_rdata2   (cfg_rdata2),
    .cfg_rdata3   (cfg_rdata3)
  );

  // REGISTER PORT
  reg_port u_port (
    .reg_clk       (reg_clk),
    .rst_n         (port_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata[4:0]),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .adc_ready     (adc_ready),
    .adc_ack       (adc_ack),
    .adc_read_data (adc_read_data),
    .request       (request),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata)
  );

  // SCAN
  // The top's own chains are stitched in layout.
  assign scan_out[23:20] = 4'b0000;

endmodule
