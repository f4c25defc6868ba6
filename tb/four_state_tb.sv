`timescale 1ns/1ps

module four_state_tb;

  logic         adc_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         adc_rst_n;
  logic         reg_rst_n;
  logic [181:0] adc_group [4];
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
    .adc_group0  (adc_group[0]),
    .adc_group1  (adc_group[1]),
    .adc_group2  (adc_group[2]),
    .adc_group3  (adc_group[3]),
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
  always #0.4705 adc_clk = ~adc_clk;
  always #4 reg_clk = ~reg_clk;

  // ADC DATA
  always @(negedge adc_clk) begin
    for (int group = 0; group < 4; group++) begin
      adc_group[group] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // KNOWN OUTPUTS
  // Each output is strobed at the falling edge of its clock from the first
  // rising edge after its reset was first asserted.
  bit adc_armed = 1'b0;
  bit reg_armed = 1'b0;
  int adc_checked = 0;
  int reg_checked = 0;
  int unknown [9];
  int high [9];
  realtime first_unknown [9];

  always @(posedge adc_clk) begin
    if (adc_rst_n === 1'b0) adc_armed <= 1'b1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reg_armed <= 1'b1;
  end

  task automatic strobe(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
    end else if (value) begin
      high[index]++;
    end
  endtask

  always @(negedge adc_clk) begin
    if (adc_armed) begin
      adc_checked++;
      for (int engine = 0; engine < 4; engine++) begin
        strobe(2 * engine, mlse_valid[engine]);
        strobe(2 * engine + 1, mlse_first[engine]);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_checked++;
      strobe(8, reg_ack);
    end
  end

  // REGISTER PORT
  int accesses = 0;
  int lost = 0;

  task automatic access(logic write, logic [11:0] address, logic [31:0] data);
    int cycles = 0;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 64);
    if (reg_ack === 1'b1) begin
      accesses++;
    end else begin
      lost++;
    end
    #1;
    reg_req = 1'b0;
  endtask

  task automatic traffic();
    access(1'b0, 12'h000, 32'd0);          // ID
    access(1'b1, 12'h143, 32'd5);          // DELAY of group 0 slice 3
    access(1'b1, 12'h100, 32'd25);         // SHADOW of group 0 slot 0
    access(1'b1, 12'h003, 32'd1);          // COMMIT
    access(1'b0, 12'h002, 32'd0);          // STATUS
  endtask

  // RESETS AND TRAFFIC
  // Power-up reset of both domains, then each reset alone in mid-traffic, each
  // followed by an access in its first cycle.
  initial begin
    adc_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    #1.3 adc_rst_n = 1'b1;
    #2.1 reg_rst_n = 1'b1;
    traffic();
    repeat (200) @(posedge adc_clk);

    #0.2 adc_rst_n = 1'b0;
    repeat (10) @(posedge adc_clk);
    #0.2 adc_rst_n = 1'b1;
    traffic();
    repeat (100) @(posedge adc_clk);

    @(posedge reg_clk);
    #1.7 reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1 reg_rst_n = 1'b1;
    traffic();
    repeat (200) @(posedge adc_clk);

    $display("KNOWN mlse0_valid %0d %0d %0d %0.3f", adc_checked, unknown[0], high[0], first_unknown[0]);
    $display("KNOWN mlse0_first %0d %0d %0d %0.3f", adc_checked, unknown[1], high[1], first_unknown[1]);
    $display("KNOWN mlse1_valid %0d %0d %0d %0.3f", adc_checked, unknown[2], high[2], first_unknown[2]);
    $display("KNOWN mlse1_first %0d %0d %0d %0.3f", adc_checked, unknown[3], high[3], first_unknown[3]);
    $display("KNOWN mlse2_valid %0d %0d %0d %0.3f", adc_checked, unknown[4], high[4], first_unknown[4]);
    $display("KNOWN mlse2_first %0d %0d %0d %0.3f", adc_checked, unknown[5], high[5], first_unknown[5]);
    $display("KNOWN mlse3_valid %0d %0d %0d %0.3f", adc_checked, unknown[6], high[6], first_unknown[6]);
    $display("KNOWN mlse3_first %0d %0d %0d %0.3f", adc_checked, unknown[7], high[7], first_unknown[7]);
    $display("KNOWN reg_ack %0d %0d %0d %0.3f", reg_checked, unknown[8], high[8], first_unknown[8]);
    $display("ACCESSES %0d %0d", accesses, lost);
    $display("FOUR STATE DONE");
    $finish;
  end

endmodule
