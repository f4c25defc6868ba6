`timescale 1ns/1ps

`include "port_probes.svh"

module port_edge_tb;

  localparam logic [11:0] ADDR_SHADOW = 12'h20a;   // SHADOW of group 2 slot 10
  localparam logic [11:0] ADDR_DELAY = 12'h143;    // DELAY of group 0 slice 3
  localparam logic [31:0] DATA_DELAY = 32'd5;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam int          EDGES = 7;          // edges checked from the reset edge on
  localparam realtime     EARLY = 0.03;       // reg_rst_n unknown this long before the edge
  localparam realtime     LATE = 0.03;        // and asserted this long after it

  logic         adc_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         adc_rst_n;
  logic         reg_rst_n;
  wire  [174:0] mlse_data [4];
  wire          mlse_valid [4];
  wire          mlse_first [4];
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  xbar_top dut (
    .adc_clk     (adc_clk),
    .adc_rst_n   (adc_rst_n),
    .adc_group0  (182'd0),
    .adc_group1  (182'd0),
    .adc_group2  (182'd0),
    .adc_group3  (182'd0),
    .mlse0_data  (mlse_data[0]),
    .mlse0_valid (mlse_valid[0]),
    .mlse0_first (mlse_first[0]),
    .mlse1_data  (mlse_data[1]),
    .mlse1_valid (mlse_valid[1]),
    .mlse1_first (mlse_first[1]),
    .mlse2_data  (mlse_data[2]),
    .mlse2_valid (mlse_valid[2]),
    .mlse2_first (mlse_first[2]),
    .mlse3_data  (mlse_data[3]),
    .mlse3_valid (mlse_valid[3]),
    .mlse3_first (mlse_first[3]),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .scan_in     (24'd0),
    .scan_out    ()
  );

  // CLOCKS
  always #0.4444 adc_clk = ~adc_clk;
  always #4 reg_clk = ~reg_clk;

  // PORT FLOPS
  wire                              port_request = `PORT_REQUEST;
  wire                              port_ready = `PORT_READY;
  wire                              port_ack = `PORT_ACK;
  wire                              held_write = `PORT_HELD_WRITE;
  wire [`PORT_HELD_ADDR_BITS-1:0]   held_addr = `PORT_HELD_ADDR;
  wire [`PORT_HELD_WDATA_BITS-1:0]  held_wdata = `PORT_HELD_WDATA;

  // HOST
  int accesses = 0;
  int lost = 0;

  task automatic present(logic write, logic [11:0] address, logic [31:0] data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    int cycles = 0;
    @(posedge reg_clk);
    #1 present(write, address, data);
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 64);
    read_data = reg_rdata;
    if (reg_ack === 1'b1) begin
      accesses++;
    end else begin
      lost++;
    end
    #1 reg_req = 1'b0;
  endtask

  task automatic reset_both();
    @(posedge reg_clk);
    #1.3 adc_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1.3 adc_rst_n = 1'b1;
    #2.1 reg_rst_n = 1'b1;
  endtask

  // Waits for an edge after which the port is idle, or about to complete an
  // access, and tells whether one came within 64 edges. The flops are read
  // 1 ns after each edge.
  task automatic wait_port(bit completing, output bit found);
    found = 1'b0;
    for (int cycles = 0; cycles < 64 && !found; cycles++) begin
      @(posedge reg_clk);
      #1;
      if (completing) begin
        found = port_request === 1'b1 && port_ready === 1'b1 && port_ack === 1'b1;
      end else begin
        found = port_request === 1'b0 && port_ready === 1'b1 && port_ack === 1'b0;
      end
    end
  endtask

  // Called 1 ns after a reg_clk edge, it makes reg_rst_n unknown EARLY before
  // the next edge and asserts it LATE after that edge.
  task automatic reset_across_edge(output realtime edge_time);
    #(7.0 - EARLY) reg_rst_n = 1'bx;
    @(posedge reg_clk);
    edge_time = $realtime;
    #LATE reg_rst_n = 1'b0;
  endtask

  // CHECKS
  // Access A of the current write round. B is always the DELAY write.
  string       round;
  logic        write_a;
  logic [11:0] addr_a;
  logic [31:0] data_a;
  int          write_checked;
  int          write_as_a;
  int          write_as_b;
  int          write_wrong;
  int          read_checked = 0;
  int          read_unknown = 0;

  function automatic bit held_is(logic write, logic [11:0] address, logic [31:0] data);
    return held_write === write && held_addr === address[`PORT_HELD_ADDR_BITS-1:0]
      && held_wdata === data[`PORT_HELD_WDATA_BITS-1:0];
  endfunction

  task automatic check_write(int index);
    $display("WRITE %s AT R+%0d request %b write %b addr %h wdata %h", round, index, port_request, held_write,
      held_addr, held_wdata);
    if (port_request !== 1'b0) begin
      write_checked++;
      if (held_is(write_a, addr_a, data_a)) begin
        write_as_a++;
      end else if (held_is(1'b1, ADDR_DELAY, DATA_DELAY)) begin
        write_as_b++;
      end else begin
        if (write_wrong == 0) begin
          $display("WRITE %s FIRST edge %0d write %b addr %h wdata %h", round, index, held_write, held_addr,
            held_wdata);
        end
        write_wrong++;
      end
    end
  endtask

  task automatic check_read(int index);
    $display("READ AT E+%0d ack %b rdata %h", index, reg_ack, reg_rdata);
    if (reg_ack !== 1'b0) begin
      read_checked++;
      if ($isunknown(reg_rdata)) begin
        if (read_unknown == 0) begin
          $display("READ FIRST edge %0d ack %b rdata %h", index, reg_ack, reg_rdata);
        end
        read_unknown++;
      end
    end
  endtask

  // Strobes 0.2 ns after each edge from the reset edge on. The host gives up
  // its request 1 ns after each edge, and the reset ends 1 ns after the
  // fourth.
  task automatic strobe_edges(bit read);
    for (int index = 0; index < EDGES; index++) begin
      if (index > 0) @(posedge reg_clk);
      #0.2;
      if (read) begin
        check_read(index);
      end else begin
        check_write(index);
      end
      #0.8 reg_req = 1'b0;
      if (index == 3) reg_rst_n = 1'b1;
    end
  endtask

  // WRITE ROUND
  // Access A completes, and B is presented once the handshake is idle, so
  // that the next edge, R, accepts it.
  task automatic write_round(string name, logic write, logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    realtime     edge_time;
    bit          found;
    round = name;
    write_a = write;
    addr_a = address;
    data_a = data;
    write_checked = 0;
    write_as_a = 0;
    write_as_b = 0;
    write_wrong = 0;
    $display("WRITE %s ACCESSES a %b %h %h b 1 %h %h", round, write, address, data[`PORT_HELD_WDATA_BITS-1:0],
      ADDR_DELAY, DATA_DELAY[`PORT_HELD_WDATA_BITS-1:0]);
    access(write, address, data, value);
    wait_port(1'b0, found);
    if (!found) begin
      $display("WRITE %s the port did not return to idle after A", round);
    end else begin
      present(1'b1, ADDR_DELAY, DATA_DELAY);
      reset_across_edge(edge_time);
      $display("WRITE %s EDGE R at %0.3f ns request %b", round, edge_time, port_request);
      strobe_edges(1'b0);
    end
    $display("WRITE %s HELD edges %0d checked %0d a %0d b %0d wrong %0d", round, EDGES, write_checked, write_as_a,
      write_as_b, write_wrong);
  endtask

  // WATCHDOG
  initial begin
    #5000;
    $display("PORT EDGE TIMEOUT");
    $finish;
  end

  // PHASES
  // Power-up reset of both domains. Two write rounds and a read phase each
  // end with reg_rst_n falling through unknown across one reg_clk edge, and
  // each is followed by a reset of both domains, since the unknown request
  // reaches the adc_clk side's state machine. In the second write round A is
  // a read, so that the held write bit differs too.
  logic [31:0] value;
  logic [31:0] first_value;
  logic [31:0] second_value;
  realtime     edge_time;
  bit          found;

  initial begin
    adc_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1.3 adc_rst_n = 1'b1;
    #2.1 reg_rst_n = 1'b1;

    // WRITE ROUNDS
    write_round("after_write", 1'b1, ADDR_SHADOW, 32'd7);
    reset_both();
    write_round("after_read", 1'b0, ADDR_ID, 32'd0);
    reset_both();

    // READ PHASE
    // A DELAY code is written and read once cleanly. ID then loads reg_rdata,
    // and the same DELAY read is made again, with the reset across the edge
    // that completes it, E.
    access(1'b1, ADDR_DELAY, DATA_DELAY, value);
    access(1'b0, ADDR_DELAY, 32'd0, second_value);
    access(1'b0, ADDR_ID, 32'd0, first_value);
    $display("READ VALUES first %h second %h", first_value, second_value);
    @(posedge reg_clk);
    #1 present(1'b0, ADDR_DELAY, 32'd0);
    wait_port(1'b1, found);
    if (!found) begin
      $display("READ the second read was not completing within 64 edges");
    end else begin
      reset_across_edge(edge_time);
      $display("READ EDGE E at %0.3f ns ack %b", edge_time, reg_ack);
      strobe_edges(1'b1);
    end
    $display("READ DATA edges %0d checked %0d unknown %0d", EDGES, read_checked, read_unknown);

    $display("ACCESSES %0d %0d", accesses, lost);
    $display("PORT EDGE DONE");
    $finish;
  end

endmodule
