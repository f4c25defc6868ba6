// Frame phase counter and the shared write, read and stream control of the corner turn.

`include "xbar_defs.vh"

module turn_schedule (
  input             adc_clk,
  input             rst_n,
  input             frame_start,
  output reg [3:0]  write_rotation,  // one-hot segment of the next row into the input registers
  output     [5:0]  write_address,   // frame half and row in the input registers
  output reg [23:0] read_address,    // bank b in [6b+5:6b], for the read edge two edges on
  output reg [3:0]  read_rotation,   // one-hot quarter in the read data registers one edge on
  output reg [3:0]  engine_valid,
  output reg [3:0]  engine_first
);

  reg       frame_start_q;
  reg       running;
  reg [4:0] row;                     // row in the input registers
  reg       half;                    // frame mod 2 of that row

  wire [23:0] read_address_next;
  wire [3:0]  first_next;

  // PORT REGISTER
  always @(posedge adc_clk) begin
    if (!rst_n)
      frame_start_q <= 1'b0;
    else
      frame_start_q <= frame_start;
  end

  // FRAME PHASE
  // The counter starts on the first frame_start after reset and runs freely from then on. Later
  // pulses are not checked. Row and half rest at 0 before the start. These are the values for
  // row 0 of frame 0, whose write address the bands copy in the cycle in which frame_start_q rises.
  always @(posedge adc_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      row <= 5'd0;
      half <= 1'b0;
    end else begin
      running <= running | frame_start_q;
      if (running | frame_start_q)
        row <= row + 5'd1;
      if (row == 5'd31)
        half <= ~half;
    end
  end

  assign write_address = {half, row};

  // WRITE ROTATION
  // Taken from row + 2, because the band copy is applied one edge later to the row after next.
  always @(posedge adc_clk) begin
    write_rotation <= 4'd1 << (row[4:3] + {1'b0, &row[2:1]});
  end

  // READ ADDRESSES
  // The row counter equals the read phase of the read edge three edges on. In that phase every
  // engine reads the same quarter, and bank b serves engine (b - quarter) mod 4. An engine whose
  // segment has not yet started in the current frame is still reading the previous frame.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      localparam [1:0] BANK_INDEX = bank;

      wire [1:0] engine;
      wire [2:0] beat_row;
      wire       previous_frame;

      assign engine = BANK_INDEX - row[1:0];
      assign beat_row = row[4:2] - {engine, 1'b0};
      assign previous_frame = row[4:3] < engine;
      assign read_address_next[6*bank +: 6] = {half ^ previous_frame, engine, beat_row};
    end
  endgenerate

  always @(posedge adc_clk) begin
    read_address <= read_address_next;
  end

  // READ ROTATION
  always @(posedge adc_clk) begin
    read_rotation <= 4'd1 << (row[1:0] + 2'd2);
  end

  // STREAM FLAGS
  // Engine e loads beat 0 into its output register at the edge after row reads 8e + 4.
  assign first_next[0] = row == 5'd4;
  assign first_next[1] = row == 5'd12;
  assign first_next[2] = row == 5'd20;
  assign first_next[3] = row == 5'd28;

  always @(posedge adc_clk) begin
    if (!rst_n) begin
      engine_valid <= 4'd0;
      engine_first <= 4'd0;
    end else begin
      engine_valid <= engine_valid | first_next;
      engine_first <= first_next;
    end
  end

endmodule
