`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_flush_sizes.svh"

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] trace [CYCLES];

  `include "scan_flush_design.svh"

  // SHIFT CLOCK
  always #2 shift_clock = ~shift_clock;

  // SHIFT
  // The input changes and the output is strobed at the falling edge, so the
  // bit applied in cycle n shows at scan_out in cycle n + length.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      trace[cycle] = scan_out;
      scan_in = STREAM[cycle];
    end
    @(negedge shift_clock);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $write("OUT %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        $write("%b", trace[cycle][chain]);
      end
      $write("\n");
    end
    print_cells();
    $display("SCAN FLUSH DONE");
    $finish;
  end

endmodule
