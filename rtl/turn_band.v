// One bit slice of the corner turn: its bits of all four banks, both rotators and the engine registers.

`include "xbar_defs.vh"

module turn_band #(
  parameter WIDTH = 64
) (
  input                  adc_clk,
  input                  rst_n,
  input  [4*WIDTH-1:0]   quarter_in,      // quarter q in [q*WIDTH+WIDTH-1:q*WIDTH]
  input  [3:0]           write_rotation,
  input  [5:0]           write_address,
  input  [23:0]          read_address,
  input  [3:0]           read_rotation,
  output [4*WIDTH-1:0]   engine_out       // engine e in [e*WIDTH+WIDTH-1:e*WIDTH]
);

  reg  [4*WIDTH-1:0] quarter_q;
  reg  [15:0]        write_rotation_q;    // bank b's copy in [4b+3:4b]
  reg  [4*WIDTH-1:0] bank_write_data;     // bank b in [b*WIDTH+WIDTH-1:b*WIDTH]
  reg  [5:0]         bank_write_address;
  reg                bank_enable;
  reg  [23:0]        bank_read_address;
  wire [4*WIDTH-1:0] macro_read_data;
  reg  [4*WIDTH-1:0] bank_read_data;
  reg  [15:0]        read_rotation_q;     // engine e's copy in [4e+3:4e]
  reg  [4*WIDTH-1:0] engine_data;

  // INPUT REGISTERS
  always @(posedge adc_clk) begin
    quarter_q <= quarter_in;
  end

  // CONTROL COPIES
  // Each bank and each engine has its own copy of the rotation to hold the select fanout to WIDTH.
  always @(posedge adc_clk) begin
    write_rotation_q <= {4{write_rotation}};
    bank_write_address <= write_address;
    bank_read_address <= read_address;
    read_rotation_q <= {4{read_rotation}};
  end

  // Macros stay idle while the partition is held in reset.
  always @(posedge adc_clk) begin
    if (!rst_n)
      bank_enable <= 1'b0;
    else
      bank_enable <= 1'b1;
  end

  // WRITE ROTATOR
  // Bank b takes quarter (b - r) mod 4 under rotation r.
  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_write
      wire [3:0] select;

      assign select = write_rotation_q[4*bank +: 4];

      always @(posedge adc_clk) begin
        bank_write_data[bank*WIDTH +: WIDTH] <= ({WIDTH{select[0]}} & quarter_q[bank*WIDTH +: WIDTH])
                                              | ({WIDTH{select[1]}} & quarter_q[((bank + 3) % 4)*WIDTH +: WIDTH])
                                              | ({WIDTH{select[2]}} & quarter_q[((bank + 2) % 4)*WIDTH +: WIDTH])
                                              | ({WIDTH{select[3]}} & quarter_q[((bank + 1) % 4)*WIDTH +: WIDTH]);
      end
    end
  endgenerate

  // BANKS
  bank_ram #(
    .WIDTH (WIDTH)
  ) u_bank0 (
    .clk           (adc_clk),
    .write_enable  (bank_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[0*WIDTH +: WIDTH]),
    .read_enable   (bank_enable),
    .read_address  (bank_read_address[5:0]),
    .read_data     (macro_read_data[0*WIDTH +: WIDTH])
  );

  bank_ram #(
    .WIDTH (WIDTH)
  ) u_bank1 (
    .clk           (adc_clk),
    .write_enable  (bank_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[1*WIDTH +: WIDTH]),
    .read_enable   (bank_enable),
    .read_address  (bank_read_address[11:6]),
    .read_data     (macro_read_data[1*WIDTH +: WIDTH])
  );

  bank_ram #(
    .WIDTH (WIDTH)
  ) u_bank2 (
    .clk           (adc_clk),
    .write_enable  (bank_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[2*WIDTH +: WIDTH]),
    .read_enable   (bank_enable),
    .read_address  (bank_read_address[17:12]),
    .read_data     (macro_read_data[2*WIDTH +: WIDTH])
  );

  bank_ram #(
    .WIDTH (WIDTH)
  ) u_bank3 (
    .clk           (adc_clk),
    .write_enable  (bank_enable),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[3*WIDTH +: WIDTH]),
    .read_enable   (bank_enable),
    .read_address  (bank_read_address[23:18]),
    .read_data     (macro_read_data[3*WIDTH +: WIDTH])
  );

  // READ DATA REGISTERS
  always @(posedge adc_clk) begin
    bank_read_data <= macro_read_data;
  end

  // READ ROTATOR
  // Engine e takes bank (e + q) mod 4 while quarter q is in the read data registers.
  genvar engine;
  generate
    for (engine = 0; engine < 4; engine = engine + 1) begin : g_read
      wire [3:0] select;

      assign select = read_rotation_q[4*engine +: 4];

      always @(posedge adc_clk) begin
        engine_data[engine*WIDTH +: WIDTH] <= ({WIDTH{select[0]}} & bank_read_data[engine*WIDTH +: WIDTH])
                                            | ({WIDTH{select[1]}} & bank_read_data[((engine + 1) % 4)*WIDTH +: WIDTH])
                                            | ({WIDTH{select[2]}} & bank_read_data[((engine + 2) % 4)*WIDTH +: WIDTH])
                                            | ({WIDTH{select[3]}} & bank_read_data[((engine + 3) % 4)*WIDTH +: WIDTH]);
      end
    end
  endgenerate

  assign engine_out = engine_data;

endmodule
