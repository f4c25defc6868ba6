// Register block on adc_clk: performs each host access once and drives the group configuration ports.

`include "xbar_defs.vh"

module reg_block (
  input             adc_clk,
  input             rst_n,
  input             scan_en,
  input             ready,
  input             host_request,   // from reg_clk
  input             host_write,     // held on reg_clk from acceptance on
  input      [11:0] host_addr,
  input      [4:0]  host_wdata,
  output reg        ack,
  output reg [31:0] read_data,      // held for reg_clk until the next read
  input             swap_pending,
  input             swap_busy,
  input             swap_now,       // a map swap is made at this edge
  input      [31:0] frame_count,
  output            commit,
  output reg [3:0]  cfg_write,
  output     [6:0]  cfg_addr,
  output     [4:0]  cfg_wdata,
  input      [4:0]  cfg_rdata0,
  input      [4:0]  cfg_rdata1,
  input      [4:0]  cfg_rdata2,
  input      [4:0]  cfg_rdata3
);

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] EXECUTE   = 3'd1;
  localparam [2:0] HOLD      = 3'd2;
  localparam [2:0] READ_WAIT = 3'd3;
  localparam [2:0] READ_TAKE = 3'd4;
  localparam [2:0] DONE      = 3'd5;

  localparam [6:0] BANK_MASK = 7'h60;

  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg         dropped;        // request fell since the access started
  reg         access_write;
  reg  [11:0] access_addr;
  reg  [4:0]  access_wdata;
  reg  [3:1]  sticky;
  reg  [31:0] snapshot;
  reg  [31:0] read_value;
  wire        request;
  wire        access_clk;
  wire        snapshot_clk;
  wire        read_clk;

  // REQUEST SYNCHRONIZER
  sync_2ff u_request_sync (
    .clk      (adc_clk),
    .async_in (host_request),
    .sync_out (request)
  );

  wire start = state == IDLE && ready && request;

  // ACCESS COPY
  // Taken once per access. The reg_clk side loads the held registers with the request flag,
  // so under the one-period bound on the crossing they have settled before the synchronized
  // request rises.
  clock_gate u_access_gate (
    .clk         (adc_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_write <= host_write;
    access_addr <= host_addr;
    access_wdata <= host_wdata;
  end

  assign cfg_addr = access_addr[6:0];
  assign cfg_wdata = access_wdata;

  // ADDRESS DECODE
  wire       is_id = access_addr == `XBAR_ADDR_ID;
  wire       is_control = access_addr == `XBAR_ADDR_CONTROL;
  wire       is_status = access_addr == `XBAR_ADDR_STATUS;
  wire       is_commit = access_addr == `XBAR_ADDR_COMMIT;
  wire       is_snapshot = access_addr == `XBAR_ADDR_SNAPSHOT;

  // Groups sit at 0x100, 0x180, 0x200 and 0x280, so bits 9:7 run from 2 to 5.
  wire       group_space = access_addr[11:10] == 2'b00 && (access_addr[9] ^ access_addr[8]);
  wire [1:0] group = {access_addr[9], access_addr[7]};
  wire [4:0] entry = access_addr[4:0];
  wire       is_shadow = group_space && (access_addr[6:0] & BANK_MASK) == `XBAR_CFG_SHADOW && entry < `XBAR_SLOTS;
  wire       is_active = group_space && (access_addr[6:0] & BANK_MASK) == `XBAR_CFG_ACTIVE && entry < `XBAR_SLOTS;
  wire       is_delay = group_space && (access_addr[6:0] & BANK_MASK) == `XBAR_CFG_DELAY && entry < `XBAR_SLICES;
  wire       is_group = is_shadow || is_active || is_delay;
  wire       is_used = is_id || is_control || is_status || is_commit || is_snapshot || is_group;

  // WRITE CHECKS
  wire       map_refused = access_wdata > `XBAR_SLICES - 1;
  wire       delay_refused = access_wdata[3:0] > `XBAR_DEPTH;
  wire       execute = state == EXECUTE;
  wire       shadow_write = execute && access_write && is_shadow && !map_refused;
  wire       delay_write = execute && access_write && is_delay && !delay_refused;
  wire       hold_release = state == HOLD && !swap_busy;
  wire       group_write = (shadow_write && !swap_busy) || delay_write || hold_release;

  assign commit = execute && access_write && is_commit && access_wdata[0];

  // STATE MACHINE
  // An access that lost its request to a reg_clk reset is finished without an acknowledge,
  // because a request seen afterwards belongs to a new access.
  wire [2:0] finish_state = (dropped || !request) ? IDLE : DONE;

  always @(*) begin
    state_next = state;
    case (state)
      IDLE:
        if (start)
          state_next = EXECUTE;
      EXECUTE:
        if (shadow_write && swap_busy)
          state_next = HOLD;
        else if (!access_write && is_group)
          state_next = READ_WAIT;
        else
          state_next = finish_state;
      HOLD:
        if (!swap_busy)
          state_next = finish_state;
      READ_WAIT:
        state_next = READ_TAKE;
      READ_TAKE:
        state_next = finish_state;
      DONE:
        if (!request)
          state_next = IDLE;
      default:
        state_next = IDLE;
    endcase
  end

  always @(posedge adc_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      dropped <= 1'b0;
    end else begin
      state <= state_next;
      ack <= state_next == DONE;
      dropped <= state != IDLE && (dropped || !request);
    end
  end

  // GROUP WRITE STROBES
  always @(posedge adc_clk) begin
    if (!rst_n)
      cfg_write <= 4'b0000;
    else
      cfg_write <= {4{group_write}} & (4'b0001 << group);
  end

  // STATUS FLAGS
  wire clear_sticky = execute && access_write && is_control && access_wdata[0];
  wire flag_map = execute && access_write && is_shadow && map_refused;
  wire flag_delay = execute && access_write && is_delay && delay_refused;
  wire flag_unused = execute && !is_used;
  wire flag_read_only = execute && access_write && (is_id || is_status || is_snapshot || is_active);

  always @(posedge adc_clk) begin
    if (!rst_n)
      sticky <= 3'b000;
    else if (clear_sticky)
      sticky <= 3'b000;
    else
      sticky <= sticky | {flag_unused || flag_read_only, flag_delay, flag_map};
  end

  // SWAP FLAG
  // Set on the edge that makes a map swap, the one at which swap_pending falls, so that no
  // read after a made swap shows both STATUS[0] and STATUS[4] at 0. A clear on that edge
  // leaves it set.
  reg swap_made;

  always @(posedge adc_clk) begin
    if (!rst_n)
      swap_made <= 1'b0;
    else
      swap_made <= swap_now || (swap_made && !clear_sticky);
  end

  // SNAPSHOT
  wire take_snapshot = execute && access_write && is_control && access_wdata[1];
  wire snapshot_enable = !rst_n || take_snapshot;

  clock_gate u_snapshot_gate (
    .clk         (adc_clk),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    if (!rst_n)
      snapshot <= 32'd0;
    else
      snapshot <= frame_count;
  end

  // READ DATA
  // A group register is taken at the third edge after cfg_addr changes, because the
  // group's read data follow the address by two edges.
  reg [4:0] group_rdata;

  always @(*) begin
    case (group)
      2'd0:    group_rdata = cfg_rdata0;
      2'd1:    group_rdata = cfg_rdata1;
      2'd2:    group_rdata = cfg_rdata2;
      default: group_rdata = cfg_rdata3;
    endcase
  end

  always @(*) begin
    read_value = 32'd0;
    if (state == READ_TAKE)
      read_value = {27'd0, group_rdata};
    else if (is_id)
      read_value = `XBAR_ID_VALUE;
    else if (is_status)
      read_value = {27'd0, swap_made, sticky, swap_pending};
    else if (is_commit)
      read_value = {31'd0, swap_pending};
    else if (is_snapshot)
      read_value = snapshot;
  end

  wire read_enable = (execute && !access_write && !is_group) || state == READ_TAKE;

  clock_gate u_read_gate (
    .clk         (adc_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
