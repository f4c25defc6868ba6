// Bus station register for one slot bus on its way to the corner-turn.

`include "xbar_defs.vh"

module top_bus_station (
  input                             adc_clk,
  input      [`XBAR_SLOT_BITS-1:0]  slot_in,
  output reg [`XBAR_SLOT_BITS-1:0]  slot_out
);

  // No reset, because the slot buses carry data only.
  always @(posedge adc_clk) begin
    slot_out <= slot_in;
  end

endmodule
