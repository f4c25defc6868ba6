// Row and frame timing on adc_clk: frame counter, map swap, frame start and the ready flag.

`include "xbar_defs.vh"

module top_frame_timer (
  input             adc_clk,
  input             rst_n,
  input             scan_en,
  input             commit,         // COMMIT written with [0] = 1 at this edge
  output            adc_ready,
  output reg        swap_pending,
  output            swap_busy,      // shadow writes must wait
  output reg [31:0] frame_count,
  output reg [3:0]  map_swap,       // one copy per group
  output            swap_now,       // the edge that loads map_swap, for the sticky swap flag
  output reg        frame_start
);

  // The row counter holds the row that the tap registers load at the coming edge.
  // Its reset value makes row 0 fall on edge D + 1.
  localparam [4:0] ROW_RESET       = 5'd31 - `XBAR_DEPTH;
  localparam [4:0] ROW_FIRST       = 5'd0;
  localparam [4:0] ROW_FRAME_START = 5'd4;
  localparam [4:0] ROW_SWAP        = 5'd29;
  localparam [4:0] ROW_READY       = 5'd30 - `XBAR_DEPTH;

  reg  [4:0] row;
  reg        swap_settle;
  reg        ready;
  wire       count_clk;

  // ROW COUNTER
  always @(posedge adc_clk) begin
    if (!rst_n)
      row <= ROW_RESET;
    else
      row <= row + 5'd1;
  end

  // FRAME COUNTER
  wire count_enable = !rst_n || row == ROW_FIRST;

  clock_gate u_count_gate (
    .clk         (adc_clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The carry into the upper half is taken a cycle ahead, which is safe because the
  // counter rests for 31 cycles between steps. It halves the adder path.
  reg low_full;

  always @(posedge adc_clk) begin
    low_full <= &frame_count[15:0];
  end

  always @(posedge count_clk) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else begin
      frame_count[15:0] <= frame_count[15:0] + 16'd1;
      frame_count[31:16] <= frame_count[31:16] + {15'd0, low_full};
    end
  end

  // MAP SWAP
  // A commit made at the edge that loads map_swap still joins this frame's swap, so only
  // commits from the row 30 edge on wait for the next frame.
  wire swap_request = swap_pending || commit;
  assign swap_now = swap_request && row == ROW_SWAP;

  always @(posedge adc_clk) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      map_swap <= 4'b0000;
    end else begin
      swap_pending <= swap_request && !swap_now;
      map_swap <= {4{swap_now}};
    end
  end

  // Shadow writes stay blocked until row 0 of the new frame is in the tap registers,
  // after the groups have copied the shadow maps.
  always @(posedge adc_clk) begin
    if (!rst_n)
      swap_settle <= 1'b0;
    else if (swap_now)
      swap_settle <= 1'b1;
    else if (row == ROW_FIRST)
      swap_settle <= 1'b0;
  end

  assign swap_busy = swap_pending || swap_settle;

  // FRAME START
  always @(posedge adc_clk) begin
    if (!rst_n)
      frame_start <= 1'b0;
    else
      frame_start <= row == ROW_FRAME_START;
  end

  // READY
  // Rises at edge 31, so the flag is low for 32 cycles after the reset and the reg_clk side
  // can't miss even a one-cycle reset.
  always @(posedge adc_clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (row == ROW_READY)
      ready <= 1'b1;
  end

  // Gated with the reset itself, which is asserted asynchronously, so the reg_clk side sees the
  // fall within two of its edges. Both inputs are register outputs and never change together.
  assign adc_ready = ready && rst_n;

endmodule
