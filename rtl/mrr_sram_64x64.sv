// Single-port SRAM wrapper, 64x64

module mrr_sram_64x64 (
  input  logic        clk,
  input  logic        mbist_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  // Qualify the strobes so that both are low in a cycle without access
  logic write_strobe;
  logic read_strobe;
  logic bist_write_strobe;
  logic bist_read_strobe;

  assign write_strobe = enable & write;
  assign read_strobe = enable & ~write;
  assign bist_write_strobe = bist_enable & bist_write;
  assign bist_read_strobe = bist_enable & ~bist_write;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write_strobe),
    .A_REN(read_strobe),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(mbist_mode),
    .A_BIST_MEN(bist_enable),
    .A_BIST_WEN(bist_write_strobe),
    .A_BIST_REN(bist_read_strobe),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({64{1'b1}})
  );

endmodule
