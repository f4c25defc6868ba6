// Two-stage slice-to-slot crossbar of a group with the slot output register.

`include "xbar_defs.vh"

module group_crossbar (
  input                           adc_clk,
  input                           rst_n,
  input                           scan_en,
  input  [`XBAR_GROUP_BITS-1:0]   tap_data,
  input  [`XBAR_SLOTS*5-1:0]      active_map,
  input                           map_load,     // the active map loads at the coming edge
  output [`XBAR_SLOT_BITS-1:0]    slot_data
);

  localparam SLICES = `XBAR_SLICES;
  localparam BITS = `XBAR_SAMPLE_BITS;
  localparam PARTS = 4;    // stage 1 groups of 7, 7, 6 and 6 slices

  // Map swap, with T the edge at which the tap registers load row 30 and
  // map_swap is sampled:
  //   T + 1  active map loaded from the shadow map; tap registers load row 31
  //   T + 2  selects decoded from the new map; stage 1 takes row 31 with the
  //          old selects; tap registers load row 0
  //   T + 3  stage 1 takes row 0 with the new selects
  // Stage 2 has no selects of its own. A slot's select is one-hot over all
  // slices, so the parts of stage 1 that do not hold the slice are zero and
  // stage 2 is an OR of the parts. A row can therefore never mix two maps.
  //
  // Clock gating. The selects change only at T + 2, so their clock runs on
  // that edge alone. A part register runs while its select holds a slice of
  // the part, and on every edge at T + 3, when the part that the slice has
  // left loads zero. Both gates run on every edge while rst_n is low: the
  // selects reset on the first edge of the reset, and every part that holds
  // no slice then loads zero, whatever scan or power-up left in it, before
  // the reset ends (it lasts at least three edges). The part registers have
  // no reset of their own.
  reg select_load_q;    // T + 1 to T + 2: the selects load at the coming edge
  reg part_clear_q;     // T + 2 to T + 3: every part loads at the coming edge

  always @(posedge adc_clk) begin
    if (!rst_n) begin
      select_load_q <= 1'b0;
      part_clear_q <= 1'b0;
    end else begin
      select_load_q <= map_load;
      part_clear_q <= select_load_q;
    end
  end

  wire select_clk;

  clock_gate u_select_gate (
    .clk         (adc_clk),
    .enable      (!rst_n || select_load_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  genvar s;
  genvar p;
  generate
    for (s = 0; s < `XBAR_SLOTS; s = s + 1) begin : g_slot
      wire [4:0]            entry = active_map[s*5 +: 5];
      wire [SLICES-1:0]     select_next;
      reg  [SLICES-1:0]     select_q;
      wire [PARTS*BITS-1:0] part_data;
      reg  [BITS-1:0]       combine_next;
      reg  [BITS-1:0]       combine_q;
      reg  [BITS-1:0]       slot_q;
      integer               q;

      // SELECT DECODE
      genvar k;
      for (k = 0; k < SLICES; k = k + 1) begin : g_decode
        localparam [4:0] SLICE = k;
        assign select_next[k] = entry == SLICE;
      end

      always @(posedge select_clk) begin
        if (!rst_n)
          select_q <= {{(SLICES-1){1'b0}}, 1'b1} << s;
        else
          select_q <= select_next;
      end

      // STAGE 1
      for (p = 0; p < PARTS; p = p + 1) begin : g_part
        localparam FIRST = p * (SLICES / PARTS) + ((p < SLICES % PARTS) ? p : SLICES % PARTS);
        localparam LAST = FIRST + SLICES / PARTS - ((p < SLICES % PARTS) ? 0 : 1);
        reg     [BITS-1:0] part_next;
        reg     [BITS-1:0] part_q;
        wire               part_clk;
        integer            i;

        clock_gate u_part_gate (
          .clk         (adc_clk),
          .enable      (!rst_n || part_clear_q || |select_q[LAST:FIRST]),
          .test_enable (scan_en),
          .gated_clk   (part_clk)
        );

        always @(*) begin
          part_next = {BITS{1'b0}};
          for (i = FIRST; i <= LAST; i = i + 1)
            part_next = part_next | (tap_data[i*BITS +: BITS] & {BITS{select_q[i]}});
        end

        always @(posedge part_clk) begin
          part_q <= part_next;
        end

        assign part_data[p*BITS +: BITS] = part_q;
      end

      // STAGE 2 AND SLOT REGISTER
      always @(*) begin
        combine_next = {BITS{1'b0}};
        for (q = 0; q < PARTS; q = q + 1)
          combine_next = combine_next | part_data[q*BITS +: BITS];
      end

      always @(posedge adc_clk) begin
        combine_q <= combine_next;
        slot_q <= combine_q;
      end

      assign slot_data[s*BITS +: BITS] = slot_q;
    end
  endgenerate

endmodule
