// Register port on reg_clk: accepts host accesses and hands them to the adc_clk domain.

`include "xbar_defs.vh"

module reg_port (
  input             reg_clk,
  input             rst_n,
  input             scan_en,
  input             reg_req,
  input             reg_write,
  input      [11:0] reg_addr,
  input      [4:0]  reg_wdata,
  output reg        reg_ack,
  output reg [31:0] reg_rdata,
  input             adc_ready,      // from adc_clk
  input             adc_ack,        // from adc_clk
  input      [31:0] adc_read_data,  // held on adc_clk while adc_ack is high
  output reg        request,
  output reg        held_write,
  output reg [11:0] held_addr,
  output reg [4:0]  held_wdata
);

  wire ready;
  wire ack;
  wire hold_clk;
  wire read_clk;

  // SYNCHRONIZERS
  sync_2ff u_ready_sync (
    .clk      (reg_clk),
    .async_in (adc_ready),
    .sync_out (ready)
  );

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .async_in (adc_ack),
    .sync_out (ack)
  );

  // HANDSHAKE
  // A new access waits until the acknowledge of the last one has been seen low again.
  // The held and read-data registers have no reset, so their enables leave out rst_n, whose
  // assertion is asynchronous. A fall at the edge that accepts or completes an access could
  // otherwise load them with a mix of old and new bits.
  wire can_accept = reg_req && !request && ready && !ack;
  wire completing = request && ready && ack;
  wire accept = rst_n && can_accept;
  wire done = rst_n && completing;

  always @(posedge reg_clk) begin
    if (!rst_n)
      request <= 1'b0;
    else if (accept)
      request <= 1'b1;
    else if (done)
      request <= 1'b0;
  end

  always @(posedge reg_clk) begin
    if (!rst_n)
      reg_ack <= 1'b0;
    else
      reg_ack <= done;
  end

  // HELD ACCESS
  // Loaded wherever an access could be accepted, also in reset, and never while the request
  // is high. No reset, so an access cut short by a reg_clk reset can only ever run with its
  // own values.
  clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (can_accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    held_write <= reg_write;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // READ DATA
  wire take_read = completing && !held_write;

  clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (take_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    reg_rdata <= adc_read_data;
  end

endmodule
