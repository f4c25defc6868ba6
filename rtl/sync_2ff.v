// Two-flop synchronizer for a single-bit level signal.

module sync_2ff (
  input  clk,
  input  async_in,
  output sync_out
);

  reg stage1;
  reg stage2;

  // No reset, so both stages stay scan flops; the output settles two edges after the clock starts.
  always @(posedge clk) begin
    stage1 <= async_in;
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule
