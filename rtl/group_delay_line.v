// Input register, delay line and tap registers of the slices of a group.

`include "xbar_defs.vh"

module group_delay_line #(
  parameter DEPTH = `XBAR_DEPTH
) (
  input                           adc_clk,
  input                           rst_n,
  input                           scan_en,
  input  [`XBAR_GROUP_BITS-1:0]   adc_data,
  input  [`XBAR_SLICES*4-1:0]     delay_next,
  output [`XBAR_GROUP_BITS-1:0]   tap_data
);

  localparam WIDTH = `XBAR_GROUP_BITS;
  localparam BITS = `XBAR_SAMPLE_BITS;

  // INPUT REGISTER
  reg [WIDTH-1:0] input_q;

  always @(posedge adc_clk) begin
    input_q <= adc_data;
  end

  // WRITE POINTER
  reg  [DEPTH-1:0] pointer_q;    // one-hot, entry written at the coming edge
  wire [DEPTH-1:0] pointer_next = {pointer_q[DEPTH-2:0], pointer_q[DEPTH-1]};

  always @(posedge adc_clk) begin
    if (!rst_n)
      pointer_q <= {{(DEPTH-1){1'b0}}, 1'b1};
    else
      pointer_q <= pointer_next;
  end

  // ENTRIES
  wire [DEPTH*WIDTH-1:0] line_data;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry_q;

      clock_gate u_gate (
        .clk         (adc_clk),
        .enable      (pointer_q[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= input_q;
      end

      assign line_data[e*WIDTH +: WIDTH] = entry_q;
    end
  endgenerate

  // TAP SELECT AND TAP REGISTER
  // Select bit 0 is the input register and bit 1 + j is entry j. A code d of 1
  // to DEPTH reads the entry written d edges before the tap load, d places
  // behind the write pointer, so the select is the next pointer rotated by d.
  // It is decoded from the delay register's next value, so a new code is used
  // by the first tap load after the write.
  genvar k;
  generate
    for (k = 0; k < `XBAR_SLICES; k = k + 1) begin : g_slice
      wire [3:0]      code = delay_next[k*4 +: 4];
      reg  [DEPTH:0]  select_next;
      reg  [DEPTH:0]  select_q;
      reg  [BITS-1:0] tap_next;
      reg  [BITS-1:0] tap_q;
      integer         j;
      integer         d;

      always @(*) begin
        select_next[0] = code == 4'd0;
        for (j = 0; j < DEPTH; j = j + 1) begin
          select_next[j+1] = 1'b0;
          for (d = 1; d <= DEPTH; d = d + 1)
            select_next[j+1] = select_next[j+1] | ((code == d[3:0]) & pointer_next[(j+d)%DEPTH]);
        end
      end

      always @(posedge adc_clk) begin
        if (!rst_n)
          select_q <= {{DEPTH{1'b0}}, 1'b1};
        else
          select_q <= select_next;
      end

      always @(*) begin
        tap_next = input_q[k*BITS +: BITS] & {BITS{select_q[0]}};
        for (j = 0; j < DEPTH; j = j + 1)
          tap_next = tap_next | (line_data[j*WIDTH+k*BITS +: BITS] & {BITS{select_q[j+1]}});
      end

      always @(posedge adc_clk) begin
        tap_q <= tap_next;
      end

      assign tap_data[k*BITS +: BITS] = tap_q;
    end
  endgenerate

endmodule
