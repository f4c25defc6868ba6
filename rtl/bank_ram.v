// One macro position of a bank: a 64x64 two-port register file with its write mask held open.

`include "xbar_defs.vh"

module bank_ram #(
  parameter WIDTH = 64
) (
  input              clk,
  input              write_enable,
  input  [5:0]       write_address,
  input  [WIDTH-1:0] write_data,
  input              read_enable,
  input  [5:0]       read_address,
  output [WIDTH-1:0] read_data
);

  wire [63:0] macro_write_data;
  // Columns above WIDTH are written with 0 and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [63:0] macro_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    if (WIDTH < 64) begin : g_pad
      assign macro_write_data = {{(64 - WIDTH){1'b0}}, write_data};
    end else begin : g_full
      assign macro_write_data = write_data;
    end
  endgenerate

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data)
  );

  assign read_data = macro_read_data[WIDTH-1:0];

endmodule
