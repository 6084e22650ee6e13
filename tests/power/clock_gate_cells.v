// Clock gate cell models

// The Liberty views give these cells only as a state table, which Yosys
// read_liberty leaves out, so the simulations take them from here.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_lgcp_1 (
  input  wire CLK,
  input  wire GATE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) enable_latched = GATE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
