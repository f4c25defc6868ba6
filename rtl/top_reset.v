// Reset synchronizers of both clock domains and the reset fan-out on adc_clk.

`include "xbar_defs.vh"

module top_reset (
  input        adc_clk,
  input        adc_rst_n,
  input        reg_clk,
  input        reg_rst_n,
  output [3:0] group_rst_n,
  output       turn_rst_n,
  output       top_rst_n,
  output       port_rst_n
);

  wire adc_sync_rst_n;

  // ADC_CLK
  reset_sync u_adc_sync (
    .clk         (adc_clk),
    .async_rst_n (adc_rst_n),
    .sync_rst_n  (adc_sync_rst_n)
  );

  // The second two stages are again synchronizers, one pair per destination, so that the
  // assertion still reaches every destination asynchronously and takes effect at the first
  // edge. Release arrives everywhere after edge A + 3.
  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      reset_sync u_group_sync (
        .clk         (adc_clk),
        .async_rst_n (adc_sync_rst_n),
        .sync_rst_n  (group_rst_n[g])
      );
    end
  endgenerate

  reset_sync u_turn_sync (
    .clk         (adc_clk),
    .async_rst_n (adc_sync_rst_n),
    .sync_rst_n  (turn_rst_n)
  );

  reset_sync u_top_sync (
    .clk         (adc_clk),
    .async_rst_n (adc_sync_rst_n),
    .sync_rst_n  (top_rst_n)
  );

  // REG_CLK
  reset_sync u_port_sync (
    .clk         (reg_clk),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (port_rst_n)
  );

endmodule
