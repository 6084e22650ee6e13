// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Shift at 25 MHz
  localparam real PERIOD = 40.0;

  reg clock = 1'b0;
  reg reset_n = 1'b1;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg [`CHAINS-1:0] scan_in = {`CHAINS{1'b0}};
  wire [`CHAINS-1:0] scan_out;

  reg [`CHAINS-1:0] pattern [0:`CYCLES-1];
  integer cycle;
  integer file;

  // Connect the netlist
  `include "dut.vh"

  always #(PERIOD / 2) clock = ~clock;

  // Drive scan_in while the clock is low and sample scan_out before the next rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    file = $fopen("shift_out.txt", "w");
    for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #(PERIOD / 4);
      $fdisplay(file, "%b", scan_out);
      if (cycle % 500 == 0) begin
        $display("shift cycle %0d of %0d", cycle, `CYCLES);
        $fflush;
      end
      #(PERIOD * 3 / 4);
    end
    $fclose(file);
    $display("shift done after %0d cycles", `CYCLES);
    $finish;
  end

endmodule
