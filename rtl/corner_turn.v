// Corner-turn partition: residue interleave, two-frame banked buffer and the four engine streams.

`include "xbar_defs.vh"

module corner_turn (
  input                         adc_clk,
  input                         rst_n,
  input  [`XBAR_SLOT_BITS-1:0]  slot_data0,
  input  [`XBAR_SLOT_BITS-1:0]  slot_data1,
  input  [`XBAR_SLOT_BITS-1:0]  slot_data2,
  input  [`XBAR_SLOT_BITS-1:0]  slot_data3,
  input                         frame_start,
  output [`XBAR_SLOT_BITS-1:0]  mlse0_data,
  output                        mlse0_valid,
  output                        mlse0_first,
  output [`XBAR_SLOT_BITS-1:0]  mlse1_data,
  output                        mlse1_valid,
  output                        mlse1_first,
  output [`XBAR_SLOT_BITS-1:0]  mlse2_data,
  output                        mlse2_valid,
  output                        mlse2_first,
  output [`XBAR_SLOT_BITS-1:0]  mlse3_data,
  output                        mlse3_valid,
  output                        mlse3_first,
  /* verilator lint_off UNUSEDSIGNAL */  // chains are stitched in layout
  input                         scan_en,
  input  [`XBAR_TURN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output [`XBAR_TURN_CHAINS-1:0] scan_out
);

  wire [4*`XBAR_SLOT_BITS-1:0] slot_bus;      // group g in [175g+174:175g]
  wire [4*`XBAR_SLOT_BITS-1:0] row_word;      // quarter q in [175q+174:175q]
  wire [4*`XBAR_SLOT_BITS-1:0] engine_word;   // engine e in [175e+174:175e]
  wire [3:0]  write_rotation;
  wire [5:0]  write_address;
  wire [23:0] read_address;
  wire [3:0]  read_rotation;
  wire [3:0]  engine_valid;
  wire [3:0]  engine_first;

  // RESIDUE INTERLEAVE
  // Sample n of a row is slot n div 4 of group n mod 4, and goes to position n mod 25 of quarter n div 25.
  assign slot_bus = {slot_data3, slot_data2, slot_data1, slot_data0};

  genvar sample;
  generate
    for (sample = 0; sample < 100; sample = sample + 1) begin : g_sample
      assign row_word[175*(sample / 25) + 7*(sample % 25) +: 7] = slot_bus[175*(sample % 4) + 7*(sample / 4) +: 7];
    end
  endgenerate

  // SHARED CONTROL
  turn_schedule u_schedule (
    .adc_clk        (adc_clk),
    .rst_n          (rst_n),
    .frame_start    (frame_start),
    .write_rotation (write_rotation),
    .write_address  (write_address),
    .read_address   (read_address),
    .read_rotation  (read_rotation),
    .engine_valid   (engine_valid),
    .engine_first   (engine_first)
  );

  // BANDS
  // Band 0 holds macro position 0, bits 63:0 of every quarter and every engine.
  turn_band #(
    .WIDTH (64)
  ) u_band0 (
    .adc_clk        (adc_clk),
    .rst_n          (rst_n),
    .quarter_in     ({row_word[588:525], row_word[413:350], row_word[238:175], row_word[63:0]}),
    .write_rotation (write_rotation),
    .write_address  (write_address),
    .read_address   (read_address),
    .read_rotation  (read_rotation),
    .engine_out     ({engine_word[588:525], engine_word[413:350], engine_word[238:175], engine_word[63:0]})
  );

  // Band 1 holds macro position 1, bits 127:64 of every quarter and every engine.
  turn_band #(
    .WIDTH (64)
  ) u_band1 (
    .adc_clk        (adc_clk),
    .rst_n          (rst_n),
    .quarter_in     ({row_word[652:589], row_word[477:414], row_word[302:239], row_word[127:64]}),
    .write_rotation (write_rotation),
    .write_address  (write_address),
    .read_address   (read_address),
    .read_rotation  (read_rotation),
    .engine_out     ({engine_word[652:589], engine_word[477:414], engine_word[302:239], engine_word[127:64]})
  );

  // Band 2 holds macro position 2, bits 174:128 of every quarter and every engine.
  turn_band #(
    .WIDTH (47)
  ) u_band2 (
    .adc_clk        (adc_clk),
    .rst_n          (rst_n),
    .quarter_in     ({row_word[699:653], row_word[524:478], row_word[349:303], row_word[174:128]}),
    .write_rotation (write_rotation),
    .write_address  (write_address),
    .read_address   (read_address),
    .read_rotation  (read_rotation),
    .engine_out     ({engine_word[699:653], engine_word[524:478], engine_word[349:303], engine_word[174:128]})
  );

  // ENGINE STREAMS
  assign mlse0_data = engine_word[174:0];
  assign mlse1_data = engine_word[349:175];
  assign mlse2_data = engine_word[524:350];
  assign mlse3_data = engine_word[699:525];
  assign mlse0_valid = engine_valid[0];
  assign mlse1_valid = engine_valid[1];
  assign mlse2_valid = engine_valid[2];
  assign mlse3_valid = engine_valid[3];
  assign mlse0_first = engine_first[0];
  assign mlse1_first = engine_first[1];
  assign mlse2_first = engine_first[2];
  assign mlse3_first = engine_first[3];

  // SCAN
  assign scan_out = {`XBAR_TURN_CHAINS{1'b0}};

endmodule
