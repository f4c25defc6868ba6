// Shared sizes and register map of the slice crossbar.

`ifndef XBAR_DEFS_VH
`define XBAR_DEFS_VH

// DATAPATH SIZES
`define XBAR_DEPTH        12    // delay line entries, so delays 0 to DEPTH
`define XBAR_SLICES       26
`define XBAR_SLOTS        25
`define XBAR_SAMPLE_BITS  7
`define XBAR_GROUP_BITS   182
`define XBAR_SLOT_BITS    175
`define XBAR_FRAME_ROWS   32

// SCAN CHAINS
`define XBAR_GROUP_CHAINS 4
`define XBAR_TURN_CHAINS  4
`define XBAR_TOP_CHAINS   4     // three on adc_clk, one on reg_clk
`define XBAR_SCAN_CHAINS  24    // 4 x group + turn + top

// REGISTER MAP (word addresses)
`define XBAR_ADDR_ID        12'h000
`define XBAR_ADDR_CONTROL   12'h001
`define XBAR_ADDR_STATUS    12'h002
`define XBAR_ADDR_COMMIT    12'h003
`define XBAR_ADDR_SNAPSHOT  12'h004
`define XBAR_GROUP_BASE     12'h100   // group g at base + 0x80 * g
`define XBAR_CFG_SHADOW     7'h00     // 25 entries
`define XBAR_CFG_ACTIVE     7'h20     // 25 entries
`define XBAR_CFG_DELAY      7'h40     // 26 entries
`define XBAR_ID_VALUE       {16'h5842, 8'h03, 8'd`XBAR_DEPTH}

`endif
