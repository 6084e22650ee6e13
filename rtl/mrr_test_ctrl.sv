// Test access and reset release

module mrr_test_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_pclk,
  input  logic apb_presetn,
  input  logic test_mode,
  input  logic mbist_mode,
  output logic core_reset_n,
  output logic apb_reset_n,
  output logic gate_test_enable,
  output logic bist_mode
);

  logic core_release;
  logic apb_release;

  // Release each reset in its own domain
  mrr_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (1'b1),
    .q    (core_release)
  );

  mrr_sync #(
    .WIDTH(1)
  ) u_apb_reset_sync (
    .clk  (apb_pclk),
    .rst_n(apb_presetn),
    .d    (1'b1),
    .q    (apb_release)
  );

  // Hand both resets to the tester in scan mode
  assign core_reset_n = test_mode ? core_rst_n : core_release;
  assign apb_reset_n = test_mode ? apb_presetn : apb_release;

  // Decode the test modes
  assign gate_test_enable = test_mode;
  assign bist_mode = mbist_mode & ~test_mode;

endmodule
