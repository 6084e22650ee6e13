// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.2727;
  localparam real APB_PERIOD = 20.0;
  localparam integer RESET_CYCLES = 4;
  localparam integer RUN_CYCLES = 800;
  localparam integer BEATS = 3 * 128;

  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg apb_pclk = 1'b0;
  reg apb_presetn = 1'b0;

  reg hist0_valid = 1'b0;
  reg hist0_sof = 1'b0;
  reg [3:0] hist0_frame = 4'd0;
  reg [47:0] hist0_data = 48'd0;
  reg hist1_valid = 1'b0;
  reg hist1_sof = 1'b0;
  reg [3:0] hist1_frame = 4'd0;
  reg [47:0] hist1_data = 48'd0;
  reg hist2_valid = 1'b0;
  reg hist2_sof = 1'b0;
  reg [3:0] hist2_frame = 4'd0;
  reg [47:0] hist2_data = 48'd0;
  reg hist3_valid = 1'b0;
  reg hist3_sof = 1'b0;
  reg [3:0] hist3_frame = 4'd0;
  reg [47:0] hist3_data = 48'd0;
  wire hist0_ready;
  wire hist1_ready;
  wire hist2_ready;
  wire hist3_ready;

  reg res_ready = 1'b1;
  wire res_valid;
  wire [63:0] res_data;

  reg [11:0] apb_paddr = 12'd0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [19:0] scan_in = 20'd0;
  wire [19:0] scan_out;
  reg mbist_mode = 1'b0;
  reg mbist_start = 1'b0;
  wire mbist_done;
  wire [17:0] mbist_fail;

  mrr_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hist0_valid(hist0_valid),
    .hist0_ready(hist0_ready),
    .hist0_sof  (hist0_sof),
    .hist0_frame(hist0_frame),
    .hist0_data (hist0_data),
    .hist1_valid(hist1_valid),
    .hist1_ready(hist1_ready),
    .hist1_sof  (hist1_sof),
    .hist1_frame(hist1_frame),
    .hist1_data (hist1_data),
    .hist2_valid(hist2_valid),
    .hist2_ready(hist2_ready),
    .hist2_sof  (hist2_sof),
    .hist2_frame(hist2_frame),
    .hist2_data (hist2_data),
    .hist3_valid(hist3_valid),
    .hist3_ready(hist3_ready),
    .hist3_sof  (hist3_sof),
    .hist3_frame(hist3_frame),
    .hist3_data (hist3_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .apb_pclk   (apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // Group the outputs as the driver reads them
  wire [25:0] control = {hist3_ready, hist2_ready, hist1_ready, hist0_ready, res_valid,
                         apb_pready, apb_pslverr, mbist_done, mbist_fail};
  wire [115:0] data = {res_data, apb_prdata, scan_out};

  // Run both clocks, with the APB edges off the core edges
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Log the outputs once before the first clock edge, then in the middle of every core cycle
  integer cycle = 0;
  integer file;
  reg released = 1'b0;

  task log_outputs;
    begin
      $fdisplay(file, "%0d %b %b %b %b", cycle, core_rst_n, apb_presetn, control, data);
      cycle = cycle + 1;
    end
  endtask

  initial begin
    file = $fopen("outputs.txt", "w");
    #1;
    log_outputs;
  end

  always @(negedge core_clk)
    log_outputs;

  // Hold both resets from time zero for their minimum length, four edges of their own clock
  // The registers are unknown until the reset reaches them, since no clock edge comes before it.
  initial begin
    fork
      #(RESET_CYCLES * CORE_PERIOD + 1.0) core_rst_n = 1'b1;
      #(RESET_CYCLES * APB_PERIOD + 1.0) apb_presetn = 1'b1;
    join
    released = 1'b1;
    $display("resets released at core cycle %0d", cycle);
    $fflush;
  end

  task apb_transfer(input write, input [11:0] address, input [31:0] value);
    begin
      @(negedge apb_pclk);
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = value;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  // Read the ID and an unmapped address, then enable quarter 0
  reg configured = 1'b0;

  initial begin
    wait (released);
    repeat (8) @(posedge apb_pclk);
    apb_transfer(1'b0, 12'h000, 32'd0);
    apb_transfer(1'b0, 12'h100, 32'd0);
    apb_transfer(1'b1, 12'h004, 32'h1);
    apb_transfer(1'b1, 12'h01C, 32'h1);
    configured = 1'b1;
    $display("APB transfers done at core cycle %0d", cycle);
    $fflush;
  end

  // Stream three pixels into quarter 0
  integer beat = 0;

  initial begin
    wait (configured);
    @(negedge core_clk);
    hist0_valid = 1'b1;
    while (beat < BEATS) begin
      hist0_sof = beat == 0;
      hist0_data = {4{beat[11:0] * 12'd7}};
      @(posedge core_clk);
      if (hist0_ready === 1'b1)
        beat = beat + 1;
      @(negedge core_clk);
    end
    hist0_valid = 1'b0;
    hist0_sof = 1'b0;
    $display("%0d beats sent at core cycle %0d", beat, cycle);
    $fflush;
  end

  // End the run
  initial begin
    wait (released);
    repeat (RUN_CYCLES) @(negedge core_clk);
    #1;
    $fclose(file);
    $display("run ended at core cycle %0d", cycle);
    $finish;
  end

endmodule
