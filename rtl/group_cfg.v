// Configuration registers of a slice group: shadow and active maps and slice delays.

`include "xbar_defs.vh"

module group_cfg (
  input                             adc_clk,
  input                             rst_n,
  input                             scan_en,
  input                             map_swap,
  input                             cfg_write,
  input  [6:0]                      cfg_addr,
  input  [4:0]                      cfg_wdata,
  output [4:0]                      cfg_rdata,
  output [`XBAR_SLOTS*5-1:0]        active_map,
  output                            map_load,     // the active map loads at the coming edge
  output [`XBAR_SLICES*4-1:0]       delay_next    // delay codes as loaded at this edge
);

  localparam [6:0] BANK_MASK = 7'h60;

  // PORT REGISTERS
  reg       write_q;
  reg [6:0] addr_q;
  reg [4:0] wdata_q;
  reg       swap_q;

  always @(posedge adc_clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      write_q <= cfg_write;
      swap_q <= map_swap;
    end
  end

  always @(posedge adc_clk) begin
    addr_q <= cfg_addr;
    wdata_q <= cfg_wdata;
  end

  // ADDRESS DECODE
  wire [4:0] index = addr_q[4:0];
  wire       in_shadow = (addr_q & BANK_MASK) == `XBAR_CFG_SHADOW;
  wire       in_active = (addr_q & BANK_MASK) == `XBAR_CFG_ACTIVE;
  wire       in_delay = (addr_q & BANK_MASK) == `XBAR_CFG_DELAY;

  wire [`XBAR_SLOTS*5-1:0]  read_shadow;
  wire [`XBAR_SLOTS*5-1:0]  read_active;
  wire [`XBAR_SLICES*4-1:0] read_delay;

  // CLOCK GATES
  // Each bank's clock runs only on the edges that may change it, and on every
  // edge while rst_n is low, so that the reset values load as before.
  wire shadow_clk;
  wire active_clk;
  wire delay_clk;

  clock_gate u_shadow_gate (
    .clk         (adc_clk),
    .enable      (!rst_n || (write_q && in_shadow)),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  clock_gate u_active_gate (
    .clk         (adc_clk),
    .enable      (!rst_n || swap_q),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  clock_gate u_delay_gate (
    .clk         (adc_clk),
    .enable      (!rst_n || (write_q && in_delay)),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  assign map_load = swap_q;

  // MAPS
  // The active map is loaded one edge after map_swap is sampled, which is the
  // edge at which the tap registers load row 31 (see group_crossbar).
  genvar s;
  generate
    for (s = 0; s < `XBAR_SLOTS; s = s + 1) begin : g_slot
      localparam [4:0] SLOT = s;
      reg  [4:0] shadow_q;
      reg  [4:0] active_q;
      wire       selected = index == SLOT;

      always @(posedge shadow_clk) begin
        if (!rst_n)
          shadow_q <= SLOT;
        else if (selected)
          shadow_q <= wdata_q;
      end

      always @(posedge active_clk) begin
        if (!rst_n)
          active_q <= SLOT;
        else
          active_q <= shadow_q;
      end

      assign active_map[s*5 +: 5] = active_q;
      assign read_shadow[s*5 +: 5] = shadow_q & {5{in_shadow && selected}};
      assign read_active[s*5 +: 5] = active_q & {5{in_active && selected}};
    end
  endgenerate

  // DELAYS
  genvar k;
  generate
    for (k = 0; k < `XBAR_SLICES; k = k + 1) begin : g_slice
      localparam [4:0] SLICE = k;
      reg  [3:0] delay_q;
      wire       selected = in_delay && index == SLICE;
      wire [3:0] code = (write_q && selected) ? wdata_q[3:0] : delay_q;

      always @(posedge delay_clk) begin
        if (!rst_n)
          delay_q <= 4'd0;
        else
          delay_q <= code;
      end

      assign delay_next[k*4 +: 4] = code;
      assign read_delay[k*4 +: 4] = delay_q & {4{selected}};
    end
  endgenerate

  // READ BACK
  reg [4:0] read_value;
  reg [4:0] rdata_q;
  integer   i;

  always @(*) begin
    read_value = 5'd0;
    for (i = 0; i < `XBAR_SLOTS; i = i + 1) begin
      read_value = read_value | read_shadow[i*5 +: 5];
      read_value = read_value | read_active[i*5 +: 5];
    end
    for (i = 0; i < `XBAR_SLICES; i = i + 1)
      read_value = read_value | {1'b0, read_delay[i*4 +: 4]};
  end

  always @(posedge adc_clk) begin
    rdata_q <= read_value;
  end

  assign cfg_rdata = rdata_q;

endmodule
