// Cell model comparison bench

`timescale 1ns/10ps

module cell_bench;
  reg [`INPUT_BITS-1:0] stimulus [0:`STEPS-1];
  reg [`INPUT_BITS-1:0] inputs;
  wire [`OUTPUT_BITS-1:0] outputs;
  integer step;

  `include "cells.svh"

  initial begin
    $readmemb("stimulus.txt", stimulus);
    inputs = stimulus[0];
    for (step = 0; step < `STEPS; step = step + 1) begin
      // Move the clocks at the start of a step and the other inputs halfway to the next clock edge
      inputs = (inputs & ~`CLOCKS) | (stimulus[step] & `CLOCKS);
      #3 $display("step %0d edge %b", step, outputs);
      #2 inputs = (inputs & `CLOCKS) | (stimulus[step] & ~`CLOCKS);
      #3 $display("step %0d level %b", step, outputs);
      #2;
    end
    $finish;
  end
endmodule
