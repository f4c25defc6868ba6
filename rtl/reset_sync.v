// Reset synchronizer with asynchronous assertion and synchronized release.

module reset_sync (
  input  clk,
  input  async_rst_n,
  output sync_rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign sync_rst_n = stage2;

endmodule
