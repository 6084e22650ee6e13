// Salzwedel-MRR top level

module mrr_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hist0_valid,
  output logic        hist0_ready,
  input  logic        hist0_sof,
  input  logic [3:0]  hist0_frame,
  input  logic [47:0] hist0_data,
  input  logic        hist1_valid,
  output logic        hist1_ready,
  input  logic        hist1_sof,
  input  logic [3:0]  hist1_frame,
  input  logic [47:0] hist1_data,
  input  logic        hist2_valid,
  output logic        hist2_ready,
  input  logic        hist2_sof,
  input  logic [3:0]  hist2_frame,
  input  logic [47:0] hist2_data,
  input  logic        hist3_valid,
  output logic        hist3_ready,
  input  logic        hist3_sof,
  input  logic [3:0]  hist3_frame,
  input  logic [47:0] hist3_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,
  input  logic        mbist_mode,
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [17:0] mbist_fail
);

  // Register reset values, packed in transfer order
  localparam logic [103:0] CONFIG_RESET = {
    8'h20,
    8'h30,
    4'h4,
    8'h20,
    12'h200,
    7'h0C,
    9'h010,
    20'h0_0800,
    24'h00_4321,
    4'h0
  };

  logic             core_reset_n;
  logic             apb_reset_n;
  logic             gate_test_enable;
  logic             bist_mode;

  logic             commit;
  logic             commit_busy;
  logic [103:0]     staging;
  logic [103:0]     shadow;
  logic             config_loaded;

  logic [3:0]       cfg_enable;
  logic [23:0]      cfg_coef;
  logic [19:0]      cfg_peak_thr;
  logic [8:0]       cfg_window_bins;
  logic [6:0]       cfg_rain_width;
  logic [11:0]      cfg_rain_amp;
  logic [7:0]       cfg_agree_tol;
  logic [3:0]       cfg_bonus;
  logic [7:0]       cfg_separation;
  logic [7:0]       cfg_penalty;

  logic [3:0]       west_en;
  logic [3:0]       east_en;
  logic [3:0]       frame_hold;
  logic [3:0]       frame_stop;
  logic [3:0]       frame_discard;
  logic [3:0]       frame_go;
  logic [3:0]       frame_clear;
  logic [3:0]       frame_wait;
  logic [3:0][3:0]  frame_number;
  logic [3:0]       frame_empty;
  logic [3:0]       part_enable;
  logic [3:0]       wake_request;

  logic [3:0]       pwr_clk_en;
  logic [3:0]       pwr_run;
  logic [3:0]       pwr_idle;
  logic [3:0]       edge_valid;
  logic             fifo_west_clk;
  logic             fifo_east_clk;
  logic             merge_clk;
  logic             bist_clk;
  logic             merge_clock_on;

  // Outputs toward the array ends stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       east_valid;
  logic [3:0][12:0] east_tag;
  logic [3:0][63:0] east_data;
  logic [3:0]       west_valid;
  logic [3:0][12:0] west_tag;
  logic [3:0][63:0] west_data;
  logic [1:0]       end_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       east_ready;
  logic [3:0]       west_ready;

  logic [3:0]       part_res_valid;
  logic [3:0][63:0] part_res_data;
  logic [3:0]       part_res_ready;
  logic             fifo_west_valid;
  logic             fifo_east_valid;
  logic [63:0]      fifo_west_data;
  logic [63:0]      fifo_east_data;
  logic [1:0]       fifo_pop;
  logic             fifo_west_busy;
  logic             fifo_east_busy;
  logic             merge_busy;

  logic             bist_active;
  logic             bist_start;
  logic [3:0]       part_bist_done;
  logic [15:0]      part_bist_fail;
  logic             west_bist_enable;
  logic             west_bist_write;
  logic [7:0]       west_bist_address;
  logic [63:0]      west_bist_write_data;
  logic [63:0]      west_bist_read_data;
  logic             east_bist_enable;
  logic             east_bist_write;
  logic [7:0]       east_bist_address;
  logic [63:0]      east_bist_write_data;
  logic [63:0]      east_bist_read_data;

  // Release resets and decode the test modes
  mrr_test_ctrl u_test (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .core_reset_n    (core_reset_n),
    .apb_reset_n     (apb_reset_n),
    .gate_test_enable(gate_test_enable),
    .bist_mode       (bist_mode)
  );

  // Chains 16 to 19 are stitched by the scan flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_top_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_top_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // Hold the registers in the APB domain
  mrr_apb_regs #(
    .RESET_SET(CONFIG_RESET)
  ) u_regs (
    .apb_pclk   (apb_pclk),
    .apb_reset_n(apb_reset_n),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .commit_busy(commit_busy),
    .commit     (commit),
    .staging    (staging)
  );

  // Carry committed sets into the core
  mrr_config_sync #(
    .WIDTH    (104),
    .RESET_SET(CONFIG_RESET)
  ) u_config (
    .apb_pclk    (apb_pclk),
    .apb_reset_n (apb_reset_n),
    .staging     (staging),
    .commit      (commit),
    .commit_busy (commit_busy),
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .shadow      (shadow),
    .loaded      (config_loaded)
  );

  // Unpack the core copy
  assign cfg_enable = shadow[3:0];
  assign cfg_coef = shadow[27:4];
  assign cfg_peak_thr = shadow[47:28];
  assign cfg_window_bins = shadow[56:48];
  assign cfg_rain_width = shadow[63:57];
  assign cfg_rain_amp = shadow[75:64];
  assign cfg_agree_tol = shadow[83:76];
  assign cfg_bonus = shadow[87:84];
  assign cfg_separation = shadow[95:88];
  assign cfg_penalty = shadow[103:96];

  // Align the partitions on a common frame
  mrr_frame_ctrl u_frame (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .config_loaded(config_loaded),
    .config_enable(cfg_enable),
    .clock_on     (pwr_clk_en),
    .frame_wait   (frame_wait),
    .frame_number (frame_number),
    .frame_empty  (frame_empty),
    .frame_hold   (frame_hold),
    .frame_stop   (frame_stop),
    .frame_discard(frame_discard),
    .frame_go     (frame_go),
    .frame_clear  (frame_clear),
    .west_en      (west_en),
    .east_en      (east_en),
    .part_enable  (part_enable),
    .wake_request (wake_request)
  );

  // Drive power states and clock enables
  assign edge_valid = {1'b0, west_valid[3:1]} | {east_valid[2:0], 1'b0};

  mrr_power_ctrl u_power (
    .core_clk        (core_clk),
    .core_reset_n    (core_reset_n),
    .gate_test_enable(gate_test_enable),
    .bist_mode       (bist_mode),
    .bist_active     (bist_active),
    .hist_valid      ({hist3_valid, hist2_valid, hist1_valid, hist0_valid}),
    .edge_valid      (edge_valid),
    .part_idle       (pwr_idle),
    .part_enable     (part_enable),
    .wake_request    (wake_request),
    .fifo_west_busy  (fifo_west_busy),
    .fifo_east_busy  (fifo_east_busy),
    .fifo_west_valid (fifo_west_valid),
    .fifo_east_valid (fifo_east_valid),
    .merge_busy      (merge_busy),
    .pwr_run         (pwr_run),
    .pwr_clk_en      (pwr_clk_en),
    .merge_clock_on  (merge_clock_on),
    .fifo_west_clk   (fifo_west_clk),
    .fifo_east_clk   (fifo_east_clk),
    .merge_clk       (merge_clk),
    .bist_clk        (bist_clk)
  );

  // Place the four partitions, west to east
  assign east_ready[3] = 1'b0;
  assign west_ready[0] = 1'b0;

  mrr_resolver u_part0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hist_valid     (hist0_valid),
    .hist_sof       (hist0_sof),
    .hist_frame     (hist0_frame),
    .hist_data      (hist0_data),
    .hist_ready     (hist0_ready),
    .west_in_valid  (1'b0),
    .west_in_tag    (13'd0),
    .west_in_data   (64'd0),
    .west_in_ready  (end_ready[0]),
    .east_in_valid  (west_valid[1]),
    .east_in_tag    (west_tag[1]),
    .east_in_data   (west_data[1]),
    .east_in_ready  (west_ready[1]),
    .west_out_valid (west_valid[0]),
    .west_out_tag   (west_tag[0]),
    .west_out_data  (west_data[0]),
    .west_out_ready (west_ready[0]),
    .east_out_valid (east_valid[0]),
    .east_out_tag   (east_tag[0]),
    .east_out_data  (east_data[0]),
    .east_out_ready (east_ready[0]),
    .res_valid      (part_res_valid[0]),
    .res_data       (part_res_data[0]),
    .res_ready      (part_res_ready[0]),
    .cfg_coef       (cfg_coef),
    .cfg_peak_thr   (cfg_peak_thr),
    .cfg_window_bins(cfg_window_bins),
    .cfg_rain_width (cfg_rain_width),
    .cfg_rain_amp   (cfg_rain_amp),
    .cfg_agree_tol  (cfg_agree_tol),
    .cfg_bonus      (cfg_bonus),
    .cfg_separation (cfg_separation),
    .cfg_penalty    (cfg_penalty),
    .part_id        (2'd0),
    .west_en        (west_en[0]),
    .east_en        (east_en[0]),
    .frame_hold     (frame_hold[0]),
    .frame_stop     (frame_stop[0]),
    .frame_discard  (frame_discard[0]),
    .frame_go       (frame_go[0]),
    .frame_clear    (frame_clear[0]),
    .frame_wait     (frame_wait[0]),
    .frame_number   (frame_number[0]),
    .frame_empty    (frame_empty[0]),
    .pwr_clk_en     (pwr_clk_en[0]),
    .pwr_run        (pwr_run[0]),
    .pwr_idle       (pwr_idle[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .mbist_mode     (bist_mode),
    .mbist_start    (bist_start),
    .mbist_done     (part_bist_done[0]),
    .mbist_fail     (part_bist_fail[3:0])
  );

  mrr_resolver u_part1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hist_valid     (hist1_valid),
    .hist_sof       (hist1_sof),
    .hist_frame     (hist1_frame),
    .hist_data      (hist1_data),
    .hist_ready     (hist1_ready),
    .west_in_valid  (east_valid[0]),
    .west_in_tag    (east_tag[0]),
    .west_in_data   (east_data[0]),
    .west_in_ready  (east_ready[0]),
    .east_in_valid  (west_valid[2]),
    .east_in_tag    (west_tag[2]),
    .east_in_data   (west_data[2]),
    .east_in_ready  (west_ready[2]),
    .west_out_valid (west_valid[1]),
    .west_out_tag   (west_tag[1]),
    .west_out_data  (west_data[1]),
    .west_out_ready (west_ready[1]),
    .east_out_valid (east_valid[1]),
    .east_out_tag   (east_tag[1]),
    .east_out_data  (east_data[1]),
    .east_out_ready (east_ready[1]),
    .res_valid      (part_res_valid[1]),
    .res_data       (part_res_data[1]),
    .res_ready      (part_res_ready[1]),
    .cfg_coef       (cfg_coef),
    .cfg_peak_thr   (cfg_peak_thr),
    .cfg_window_bins(cfg_window_bins),
    .cfg_rain_width (cfg_rain_width),
    .cfg_rain_amp   (cfg_rain_amp),
    .cfg_agree_tol  (cfg_agree_tol),
    .cfg_bonus      (cfg_bonus),
    .cfg_separation (cfg_separation),
    .cfg_penalty    (cfg_penalty),
    .part_id        (2'd1),
    .west_en        (west_en[1]),
    .east_en        (east_en[1]),
    .frame_hold     (frame_hold[1]),
    .frame_stop     (frame_stop[1]),
    .frame_discard  (frame_discard[1]),
    .frame_go       (frame_go[1]),
    .frame_clear    (frame_clear[1]),
    .frame_wait     (frame_wait[1]),
    .frame_number   (frame_number[1]),
    .frame_empty    (frame_empty[1]),
    .pwr_clk_en     (pwr_clk_en[1]),
    .pwr_run        (pwr_run[1]),
    .pwr_idle       (pwr_idle[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .mbist_mode     (bist_mode),
    .mbist_start    (bist_start),
    .mbist_done     (part_bist_done[1]),
    .mbist_fail     (part_bist_fail[7:4])
  );

  mrr_resolver u_part2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hist_valid     (hist2_valid),
    .hist_sof       (hist2_sof),
    .hist_frame     (hist2_frame),
    .hist_data      (hist2_data),
    .hist_ready     (hist2_ready),
    .west_in_valid  (east_valid[1]),
    .west_in_tag    (east_tag[1]),
    .west_in_data   (east_data[1]),
    .west_in_ready  (east_ready[1]),
    .east_in_valid  (west_valid[3]),
    .east_in_tag    (west_tag[3]),
    .east_in_data   (west_data[3]),
    .east_in_ready  (west_ready[3]),
    .west_out_valid (west_valid[2]),
    .west_out_tag   (west_tag[2]),
    .west_out_data  (west_data[2]),
    .west_out_ready (west_ready[2]),
    .east_out_valid (east_valid[2]),
    .east_out_tag   (east_tag[2]),
    .east_out_data  (east_data[2]),
    .east_out_ready (east_ready[2]),
    .res_valid      (part_res_valid[2]),
    .res_data       (part_res_data[2]),
    .res_ready      (part_res_ready[2]),
    .cfg_coef       (cfg_coef),
    .cfg_peak_thr   (cfg_peak_thr),
    .cfg_window_bins(cfg_window_bins),
    .cfg_rain_width (cfg_rain_width),
    .cfg_rain_amp   (cfg_rain_amp),
    .cfg_agree_tol  (cfg_agree_tol),
    .cfg_bonus      (cfg_bonus),
    .cfg_separation (cfg_separation),
    .cfg_penalty    (cfg_penalty),
    .part_id        (2'd2),
    .west_en        (west_en[2]),
    .east_en        (east_en[2]),
    .frame_hold     (frame_hold[2]),
    .frame_stop     (frame_stop[2]),
    .frame_discard  (frame_discard[2]),
    .frame_go       (frame_go[2]),
    .frame_clear    (frame_clear[2]),
    .frame_wait     (frame_wait[2]),
    .frame_number   (frame_number[2]),
    .frame_empty    (frame_empty[2]),
    .pwr_clk_en     (pwr_clk_en[2]),
    .pwr_run        (pwr_run[2]),
    .pwr_idle       (pwr_idle[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .mbist_mode     (bist_mode),
    .mbist_start    (bist_start),
    .mbist_done     (part_bist_done[2]),
    .mbist_fail     (part_bist_fail[11:8])
  );

  mrr_resolver u_part3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .hist_valid     (hist3_valid),
    .hist_sof       (hist3_sof),
    .hist_frame     (hist3_frame),
    .hist_data      (hist3_data),
    .hist_ready     (hist3_ready),
    .west_in_valid  (east_valid[2]),
    .west_in_tag    (east_tag[2]),
    .west_in_data   (east_data[2]),
    .west_in_ready  (east_ready[2]),
    .east_in_valid  (1'b0),
    .east_in_tag    (13'd0),
    .east_in_data   (64'd0),
    .east_in_ready  (end_ready[1]),
    .west_out_valid (west_valid[3]),
    .west_out_tag   (west_tag[3]),
    .west_out_data  (west_data[3]),
    .west_out_ready (west_ready[3]),
    .east_out_valid (east_valid[3]),
    .east_out_tag   (east_tag[3]),
    .east_out_data  (east_data[3]),
    .east_out_ready (east_ready[3]),
    .res_valid      (part_res_valid[3]),
    .res_data       (part_res_data[3]),
    .res_ready      (part_res_ready[3]),
    .cfg_coef       (cfg_coef),
    .cfg_peak_thr   (cfg_peak_thr),
    .cfg_window_bins(cfg_window_bins),
    .cfg_rain_width (cfg_rain_width),
    .cfg_rain_amp   (cfg_rain_amp),
    .cfg_agree_tol  (cfg_agree_tol),
    .cfg_bonus      (cfg_bonus),
    .cfg_separation (cfg_separation),
    .cfg_penalty    (cfg_penalty),
    .part_id        (2'd3),
    .west_en        (west_en[3]),
    .east_en        (east_en[3]),
    .frame_hold     (frame_hold[3]),
    .frame_stop     (frame_stop[3]),
    .frame_discard  (frame_discard[3]),
    .frame_go       (frame_go[3]),
    .frame_clear    (frame_clear[3]),
    .frame_wait     (frame_wait[3]),
    .frame_number   (frame_number[3]),
    .frame_empty    (frame_empty[3]),
    .pwr_clk_en     (pwr_clk_en[3]),
    .pwr_run        (pwr_run[3]),
    .pwr_idle       (pwr_idle[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .mbist_mode     (bist_mode),
    .mbist_start    (bist_start),
    .mbist_done     (part_bist_done[3]),
    .mbist_fail     (part_bist_fail[15:12])
  );

  // Buffer results of partitions 0 and 1 in the west FIFO, 2 and 3 in the east
  mrr_result_fifo u_fifo_west (
    .clk            (fifo_west_clk),
    .rst_n          (core_reset_n),
    .mbist_mode     (bist_active),
    .in_valid       (part_res_valid[1:0]),
    .in_data        (part_res_data[1:0]),
    .in_ready       (part_res_ready[1:0]),
    .out_valid      (fifo_west_valid),
    .out_data       (fifo_west_data),
    .out_ready      (fifo_pop[0]),
    .busy           (fifo_west_busy),
    .bist_enable    (west_bist_enable),
    .bist_write     (west_bist_write),
    .bist_address   (west_bist_address),
    .bist_write_data(west_bist_write_data),
    .bist_read_data (west_bist_read_data)
  );

  mrr_result_fifo u_fifo_east (
    .clk            (fifo_east_clk),
    .rst_n          (core_reset_n),
    .mbist_mode     (bist_active),
    .in_valid       (part_res_valid[3:2]),
    .in_data        (part_res_data[3:2]),
    .in_ready       (part_res_ready[3:2]),
    .out_valid      (fifo_east_valid),
    .out_data       (fifo_east_data),
    .out_ready      (fifo_pop[1]),
    .busy           (fifo_east_busy),
    .bist_enable    (east_bist_enable),
    .bist_write     (east_bist_write),
    .bist_address   (east_bist_address),
    .bist_write_data(east_bist_write_data),
    .bist_read_data (east_bist_read_data)
  );

  // Merge both FIFOs onto the result port
  mrr_result_merge u_merge (
    .clk       (merge_clk),
    .rst_n     (core_reset_n),
    .clock_on  (merge_clock_on),
    .fifo_holds({fifo_east_busy, fifo_west_busy}),
    .fifo_valid({fifo_east_valid, fifo_west_valid}),
    .fifo_data ({fifo_east_data, fifo_west_data}),
    .fifo_pop  (fifo_pop),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .busy      (merge_busy)
  );

  // Run memory BIST over all 18 SRAMs
  mrr_mbist_ctrl u_mbist (
    .core_clk       (core_clk),
    .bist_clk       (bist_clk),
    .core_reset_n   (core_reset_n),
    .bist_mode      (bist_mode),
    .mbist_start    (mbist_start),
    .bist_active    (bist_active),
    .bist_start     (bist_start),
    .part_done      (part_bist_done),
    .part_fail      (part_bist_fail),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .west_enable    (west_bist_enable),
    .west_write     (west_bist_write),
    .west_address   (west_bist_address),
    .west_write_data(west_bist_write_data),
    .west_read_data (west_bist_read_data),
    .east_enable    (east_bist_enable),
    .east_write     (east_bist_write),
    .east_address   (east_bist_address),
    .east_write_data(east_bist_write_data),
    .east_read_data (east_bist_read_data)
  );

endmodule
