// Resolver partition

module mrr_resolver
  import mrr_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  input  logic                        hist_valid,
  input  logic                        hist_sof,
  input  logic [FRAME_BITS-1:0]       hist_frame,
  input  logic [BEAT_BITS-1:0]        hist_data,
  output logic                        hist_ready,

  input  logic                        west_in_valid,
  input  logic [12:0]                 west_in_tag,
  input  logic [63:0]                 west_in_data,
  output logic                        west_in_ready,
  input  logic                        east_in_valid,
  input  logic [12:0]                 east_in_tag,
  input  logic [63:0]                 east_in_data,
  output logic                        east_in_ready,

  output logic                        west_out_valid,
  output logic [12:0]                 west_out_tag,
  output logic [63:0]                 west_out_data,
  input  logic                        west_out_ready,
  output logic                        east_out_valid,
  output logic [12:0]                 east_out_tag,
  output logic [63:0]                 east_out_data,
  input  logic                        east_out_ready,

  output logic                        res_valid,
  output logic [63:0]                 res_data,
  input  logic                        res_ready,

  input  logic [COEF_BITS-1:0]        cfg_coef,
  input  logic [THRESHOLD_BITS-1:0]   cfg_peak_thr,
  input  logic [WINDOW_BINS_BITS-1:0] cfg_window_bins,
  input  logic [RAIN_WIDTH_BITS-1:0]  cfg_rain_width,
  input  logic [RAIN_AMP_BITS-1:0]    cfg_rain_amp,
  input  logic [AGREE_TOL_BITS-1:0]   cfg_agree_tol,
  input  logic [BONUS_BITS-1:0]       cfg_bonus,
  input  logic [SEPARATION_BITS-1:0]  cfg_separation,
  input  logic [PENALTY_BITS-1:0]     cfg_penalty,

  input  logic [1:0]                  part_id,
  input  logic                        west_en,
  input  logic                        east_en,

  input  logic                        frame_hold,
  input  logic                        frame_stop,
  input  logic                        frame_discard,
  input  logic                        frame_go,
  input  logic                        frame_clear,
  output logic                        frame_wait,
  output logic [FRAME_BITS-1:0]       frame_number,
  output logic                        frame_empty,

  input  logic                        pwr_clk_en,
  input  logic                        pwr_run,
  output logic                        pwr_idle,

  input  logic                        test_mode,
  // The flow inserts the scan chains, so the RTL leaves scan_en and scan_in unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic [3:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                  scan_out,

  input  logic                        mbist_mode,
  input  logic                        mbist_start,
  output logic                        mbist_done,
  output logic [3:0]                  mbist_fail
);

  logic clk;
  logic bist_clk;
  logic rst_n;

  // Port registers
  logic [COEF_BITS-1:0] coef_q;
  logic [THRESHOLD_BITS-1:0] peak_thr_q;
  logic [WINDOW_BINS_BITS-1:0] window_bins_q;
  logic [RAIN_WIDTH_BITS-1:0] rain_width_q;
  logic [RAIN_AMP_BITS-1:0] rain_amp_q;
  logic [AGREE_TOL_BITS-1:0] agree_tol_q;
  logic [BONUS_BITS-1:0] bonus_q;
  logic [SEPARATION_BITS-1:0] separation_q;
  logic [PENALTY_BITS-1:0] penalty_q;
  logic [1:0] part_id_q;
  logic west_en_q;
  logic east_en_q;
  logic frame_hold_q;
  logic frame_stop_q;
  logic frame_discard_q;
  logic frame_go_q;
  logic frame_clear_q;
  logic pwr_run_q;
  logic mbist_mode_q;
  logic mbist_start_q;
  logic mbist_mode_held;
  logic bist_clock_enable;
  logic hist_valid_q;

  // Power state
  logic quiet;
  logic idle_next;
  logic lock;
  logic lock_next;
  logic lock_held;
  logic run_seen_low;
  logic ready_allow;
  logic allow_next;

  // Histogram to classifier
  logic hist_ram0_enable;
  logic hist_ram0_write;
  logic [HIST_ADDRESS_BITS-1:0] hist_ram0_address;
  logic [BEAT_BITS-1:0] hist_ram0_write_data;
  logic [BEAT_BITS-1:0] hist_ram0_read_data;
  logic hist_ram1_enable;
  logic hist_ram1_write;
  logic [HIST_ADDRESS_BITS-1:0] hist_ram1_address;
  logic [BEAT_BITS-1:0] hist_ram1_write_data;
  logic [BEAT_BITS-1:0] hist_ram1_read_data;

  logic reread_enable;
  logic reread_bank;
  logic [BEAT_INDEX_BITS-1:0] reread_address;
  logic bank_release;
  logic release_bank;

  logic beat_valid;
  logic [BEAT_INDEX_BITS-1:0] beat_index;
  logic [BEAT_BITS-1:0] beat_data;
  logic [COEF_BITS-1:0] beat_coef;
  logic pixel_done;
  pixel_info_t pixel_info;
  logic input_busy;
  logic pixel_pending;

  logic filter_valid;
  logic [BEAT_INDEX_BITS-1:0] filter_index;
  logic [BINS_PER_BEAT*FILTER_WIDTH-1:0] filter_value;
  logic filter_busy;

  logic candidate_valid;
  logic candidate_ready;
  logic [COUNT_BITS-1:0] candidate_count;
  logic [CANDIDATES*BIN_INDEX_BITS-1:0] candidate_bin;
  pixel_info_t candidate_info;
  logic peak_busy;

  logic feature_valid;
  logic feature_ready;
  logic [1:0] feature_index;
  logic feature_last;
  logic [COUNT_BITS-1:0] feature_count;
  logic [AMPLITUDE_BITS-1:0] feature_amplitude;
  logic [WIDTH_BITS-1:0] feature_width;
  logic [RANGE_BITS-1:0] feature_range;
  pixel_info_t feature_info;
  logic extractor_busy;

  logic pixel_valid;
  logic pixel_ready;
  logic [FRAME_BITS-1:0] pixel_frame;
  logic [ROW_BITS-1:0] pixel_row;
  logic [COLUMN_BITS-1:0] pixel_column;
  logic pixel_first;
  logic [COUNT_BITS-1:0] pixel_count;
  logic [CANDIDATES*CLASS_BITS-1:0] pixel_class;
  logic [CANDIDATES*RANGE_BITS-1:0] pixel_range;
  logic [CANDIDATES*AMPLITUDE_BITS-1:0] pixel_amplitude;
  logic [CANDIDATES*WIDTH_BITS-1:0] pixel_width;
  logic [AGREE_TOL_BITS-1:0] pixel_agree_tol;
  logic [BONUS_BITS-1:0] pixel_bonus;
  logic [SEPARATION_BITS-1:0] pixel_separation;
  logic [PENALTY_BITS-1:0] pixel_penalty;
  logic classifier_busy;

  // Consistency, edge lists and results
  logic list0_enable;
  logic list1_enable;
  logic list_write;
  logic [COLUMN_BITS-1:0] list_address;
  logic [63:0] list_write_data;
  logic [63:0] list0_read_data;
  logic [63:0] list1_read_data;

  logic frame_known;
  logic [FRAME_BITS-1:0] frame_current;
  logic frame_start;
  logic [FRAME_BITS-1:0] need_frame;
  logic [ROW_BITS-1:0] need_row;
  logic west_present;
  logic [63:0] west_list;
  logic west_take;
  logic east_present;
  logic [63:0] east_list;
  logic east_take;
  logic west_input_valid;
  logic east_input_valid;

  logic west_message_valid;
  logic west_message_ready;
  logic east_message_valid;
  logic east_message_ready;
  logic [12:0] message_tag;
  logic [63:0] message_data;
  logic west_sender_busy;
  logic east_sender_busy;

  logic word_valid;
  logic word_ready;
  logic [63:0] word_data;
  logic result_busy;
  logic consistency_busy;
  logic upstream_idle;
  logic pixels_idle;
  logic input_known;
  logic [FRAME_BITS-1:0] input_frame;
  logic closed;
  logic west_end_valid;
  logic [FRAME_BITS-1:0] west_end_frame;
  logic west_end_closed;
  logic east_end_valid;
  logic [FRAME_BITS-1:0] east_end_frame;
  logic east_end_closed;

  // BIST
  logic bist_hist_enable;
  logic bist_hist_write;
  logic [HIST_ADDRESS_BITS-1:0] bist_hist_address;
  logic [BEAT_BITS-1:0] bist_hist_write_data;
  logic bist_list_enable;
  logic bist_list_write;
  logic [COLUMN_BITS-1:0] bist_list_address;
  logic [63:0] bist_list_write_data;

  assign rst_n = core_rst_n;
  assign scan_out = '0;

  // Root clock gate
  mrr_clock_gate u_root_gate (
    .clk         (core_clk),
    .enable      (pwr_clk_en),
    .test_enable (test_mode),
    .gated_clk   (clk)
  );

  // Register the south controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q <= '0;
      peak_thr_q <= '0;
      window_bins_q <= '0;
      rain_width_q <= '0;
      rain_amp_q <= '0;
      agree_tol_q <= '0;
      bonus_q <= '0;
      separation_q <= '0;
      penalty_q <= '0;
      part_id_q <= '0;
      west_en_q <= 1'b0;
      east_en_q <= 1'b0;
      frame_hold_q <= 1'b0;
      frame_stop_q <= 1'b0;
      frame_discard_q <= 1'b0;
      frame_go_q <= 1'b0;
      frame_clear_q <= 1'b0;
      pwr_run_q <= 1'b0;
      mbist_mode_q <= 1'b0;
      mbist_start_q <= 1'b0;
      hist_valid_q <= 1'b0;
    end else begin
      coef_q <= cfg_coef;
      peak_thr_q <= cfg_peak_thr;
      window_bins_q <= cfg_window_bins;
      rain_width_q <= cfg_rain_width;
      rain_amp_q <= cfg_rain_amp;
      agree_tol_q <= cfg_agree_tol;
      bonus_q <= cfg_bonus;
      separation_q <= cfg_separation;
      penalty_q <= cfg_penalty;
      part_id_q <= part_id;
      west_en_q <= west_en;
      east_en_q <= east_en;
      frame_hold_q <= frame_hold;
      frame_stop_q <= frame_stop;
      frame_discard_q <= frame_discard;
      frame_go_q <= frame_go;
      frame_clear_q <= frame_clear;
      pwr_run_q <= pwr_run;
      mbist_mode_q <= mbist_mode;
      mbist_start_q <= mbist_start;
      hist_valid_q <= hist_valid;
    end
  end

  // Decide idle and gate the readys
  // Readys fall one cycle before pwr_idle rises, so no transfer can complete in a cycle that reports idle.
  // A memory test keeps the partition busy and every ready low.
  assign quiet = ~(input_busy | filter_busy | pixel_pending | peak_busy | extractor_busy | classifier_busy
      | consistency_busy | result_busy | west_sender_busy | east_sender_busy
      | hist_valid_q | west_input_valid | east_input_valid | mbist_mode_q);
  assign idle_next = quiet & ~ready_allow;
  assign lock_next = idle_next | (lock & ~(run_seen_low & pwr_run_q));
  assign allow_next = ~quiet & ~lock_next & ~mbist_mode_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwr_idle <= 1'b1;
      lock <= 1'b1;
      lock_held <= 1'b1;
      run_seen_low <= 1'b0;
      ready_allow <= 1'b0;
    end else begin
      pwr_idle <= idle_next;
      lock <= lock_next;
      lock_held <= lock;
      ready_allow <= allow_next;
      // Count pwr_run low only from the first cycle that reported idle, hence the delayed lock.
      if (!lock_next) begin
        run_seen_low <= 1'b0;
      end else if (lock_held && !pwr_run_q) begin
        run_seen_low <= 1'b1;
      end
    end
  end

  // Report an empty partition
  // The drained flags may lag by a cycle, because no pixel can reach the consistency stage from an idle histogram path.
  // A held start beat belongs to the next frame, so it does not keep the stopped frame's end message waiting (DR-23).
  // The pixel flag leaves the input out, because a pixel that completes there belongs to the input's own frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upstream_idle <= 1'b0;
      pixels_idle <= 1'b0;
      frame_empty <= 1'b1;
    end else begin
      upstream_idle <= ~((input_busy & ~frame_wait) | filter_busy | pixel_pending | peak_busy | extractor_busy
          | classifier_busy);
      pixels_idle <= ~(filter_busy | pixel_pending | peak_busy | extractor_busy | classifier_busy);
      frame_empty <= ~(pixel_pending | peak_busy | extractor_busy | classifier_busy | consistency_busy
          | result_busy | west_sender_busy | east_sender_busy);
    end
  end

  // Histogram input and buffers
  mrr_hist_buffer u_hist_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .hist_valid      (hist_valid),
    .hist_sof        (hist_sof),
    .hist_frame      (hist_frame),
    .hist_data       (hist_data),
    .hist_ready      (hist_ready),
    .ready_allow     (ready_allow),
    .cfg_coef        (coef_q),
    .cfg_peak_thr    (peak_thr_q),
    .cfg_window_bins (window_bins_q),
    .cfg_rain_width  (rain_width_q),
    .cfg_rain_amp    (rain_amp_q),
    .cfg_agree_tol   (agree_tol_q),
    .cfg_bonus       (bonus_q),
    .cfg_separation  (separation_q),
    .cfg_penalty     (penalty_q),
    .frame_hold      (frame_hold_q),
    .frame_stop      (frame_stop_q),
    .frame_discard   (frame_discard_q),
    .frame_go        (frame_go_q),
    .frame_clear     (frame_clear_q),
    .frame_wait      (frame_wait),
    .frame_number    (frame_number),
    .input_known     (input_known),
    .input_frame     (input_frame),
    .neighbor_on     ({east_en_q & ~east_end_closed, west_en_q & ~west_end_closed}),
    .neighbor_known  ({east_end_valid, west_end_valid}),
    .neighbor_end    ({east_end_frame, west_end_frame}),
    .own_known       (frame_known),
    .own_frame       (frame_current),
    .ram0_enable     (hist_ram0_enable),
    .ram0_write      (hist_ram0_write),
    .ram0_address    (hist_ram0_address),
    .ram0_write_data (hist_ram0_write_data),
    .ram1_enable     (hist_ram1_enable),
    .ram1_write      (hist_ram1_write),
    .ram1_address    (hist_ram1_address),
    .ram1_write_data (hist_ram1_write_data),
    .reread_enable   (reread_enable),
    .reread_bank     (reread_bank),
    .reread_address  (reread_address),
    .bank_release    (bank_release),
    .release_bank    (release_bank),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .beat_coef       (beat_coef),
    .pixel_done      (pixel_done),
    .pixel_info      (pixel_info),
    .input_busy      (input_busy),
    .pixel_pending   (pixel_pending)
  );

  mrr_sram_256x48 u_hist_ram0 (
    .clk             (clk),
    .mbist_mode      (mbist_mode_q),
    .enable          (hist_ram0_enable),
    .write           (hist_ram0_write),
    .address         (hist_ram0_address),
    .write_data      (hist_ram0_write_data),
    .read_data       (hist_ram0_read_data),
    .bist_enable     (bist_hist_enable),
    .bist_write      (bist_hist_write),
    .bist_address    (bist_hist_address),
    .bist_write_data (bist_hist_write_data)
  );

  mrr_sram_256x48 u_hist_ram1 (
    .clk             (clk),
    .mbist_mode      (mbist_mode_q),
    .enable          (hist_ram1_enable),
    .write           (hist_ram1_write),
    .address         (hist_ram1_address),
    .write_data      (hist_ram1_write_data),
    .read_data       (hist_ram1_read_data),
    .bist_enable     (bist_hist_enable),
    .bist_write      (bist_hist_write),
    .bist_address    (bist_hist_address),
    .bist_write_data (bist_hist_write_data)
  );

  // Filter, peaks, features and classes
  mrr_matched_filter u_matched_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_coef    (beat_coef),
    .filter_valid (filter_valid),
    .filter_index (filter_index),
    .filter_value (filter_value),
    .busy         (filter_busy)
  );

  mrr_peak_finder u_peak_finder (
    .clk             (clk),
    .rst_n           (rst_n),
    .filter_valid    (filter_valid),
    .filter_index    (filter_index),
    .filter_value    (filter_value),
    .pixel_done      (pixel_done),
    .pixel_info      (pixel_info),
    .candidate_valid (candidate_valid),
    .candidate_ready (candidate_ready),
    .candidate_count (candidate_count),
    .candidate_bin   (candidate_bin),
    .candidate_info  (candidate_info),
    .busy            (peak_busy)
  );

  mrr_feature_extractor u_feature_extractor (
    .clk               (clk),
    .rst_n             (rst_n),
    .candidate_valid   (candidate_valid),
    .candidate_ready   (candidate_ready),
    .candidate_count   (candidate_count),
    .candidate_bin     (candidate_bin),
    .candidate_info    (candidate_info),
    .reread_enable     (reread_enable),
    .reread_bank       (reread_bank),
    .reread_address    (reread_address),
    .ram0_read_data    (hist_ram0_read_data),
    .ram1_read_data    (hist_ram1_read_data),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .feature_valid     (feature_valid),
    .feature_ready     (feature_ready),
    .feature_index     (feature_index),
    .feature_last      (feature_last),
    .feature_count     (feature_count),
    .feature_amplitude (feature_amplitude),
    .feature_width     (feature_width),
    .feature_range     (feature_range),
    .feature_info      (feature_info),
    .busy              (extractor_busy)
  );

  mrr_classifier u_classifier (
    .clk               (clk),
    .rst_n             (rst_n),
    .feature_valid     (feature_valid),
    .feature_ready     (feature_ready),
    .feature_index     (feature_index),
    .feature_last      (feature_last),
    .feature_count     (feature_count),
    .feature_amplitude (feature_amplitude),
    .feature_width     (feature_width),
    .feature_range     (feature_range),
    .feature_info      (feature_info),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_frame       (pixel_frame),
    .pixel_row         (pixel_row),
    .pixel_column      (pixel_column),
    .pixel_first       (pixel_first),
    .pixel_count       (pixel_count),
    .pixel_class       (pixel_class),
    .pixel_range       (pixel_range),
    .pixel_amplitude   (pixel_amplitude),
    .pixel_width       (pixel_width),
    .pixel_agree_tol   (pixel_agree_tol),
    .pixel_bonus       (pixel_bonus),
    .pixel_separation  (pixel_separation),
    .pixel_penalty     (pixel_penalty),
    .busy              (classifier_busy)
  );

  // Consistency stage and list SRAMs
  mrr_consistency u_consistency (
    .clk                (clk),
    .rst_n              (rst_n),
    .pixel_valid        (pixel_valid),
    .pixel_ready        (pixel_ready),
    .pixel_frame        (pixel_frame),
    .pixel_row          (pixel_row),
    .pixel_column       (pixel_column),
    .pixel_first        (pixel_first),
    .pixel_count        (pixel_count),
    .pixel_class        (pixel_class),
    .pixel_range        (pixel_range),
    .pixel_amplitude    (pixel_amplitude),
    .pixel_width        (pixel_width),
    .pixel_agree_tol    (pixel_agree_tol),
    .pixel_bonus        (pixel_bonus),
    .pixel_separation   (pixel_separation),
    .pixel_penalty      (pixel_penalty),
    .part_id            (part_id_q),
    .west_en            (west_en_q),
    .east_en            (east_en_q),
    .frame_stop         (frame_stop_q),
    .frame_held         (frame_wait),
    .frame_clear        (frame_clear_q),
    .upstream_idle      (upstream_idle),
    .pixels_idle        (pixels_idle),
    .input_known        (input_known),
    .input_frame        (input_frame),
    .closed             (closed),
    .list0_enable       (list0_enable),
    .list1_enable       (list1_enable),
    .list_write         (list_write),
    .list_address       (list_address),
    .list_write_data    (list_write_data),
    .list0_read_data    (list0_read_data),
    .list1_read_data    (list1_read_data),
    .frame_known        (frame_known),
    .frame_current      (frame_current),
    .frame_start        (frame_start),
    .need_frame         (need_frame),
    .need_row           (need_row),
    .west_present       (west_present),
    .west_list          (west_list),
    .west_take          (west_take),
    .east_present       (east_present),
    .east_list          (east_list),
    .east_take          (east_take),
    .west_message_valid (west_message_valid),
    .west_message_ready (west_message_ready),
    .east_message_valid (east_message_valid),
    .east_message_ready (east_message_ready),
    .message_tag        (message_tag),
    .message_data       (message_data),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .busy               (consistency_busy)
  );

  mrr_sram_64x64 u_list_ram0 (
    .clk             (clk),
    .mbist_mode      (mbist_mode_q),
    .enable          (list0_enable),
    .write           (list_write),
    .address         (list_address),
    .write_data      (list_write_data),
    .read_data       (list0_read_data),
    .bist_enable     (bist_list_enable),
    .bist_write      (bist_list_write),
    .bist_address    (bist_list_address),
    .bist_write_data (bist_list_write_data)
  );

  mrr_sram_64x64 u_list_ram1 (
    .clk             (clk),
    .mbist_mode      (mbist_mode_q),
    .enable          (list1_enable),
    .write           (list_write),
    .address         (list_address),
    .write_data      (list_write_data),
    .read_data       (list1_read_data),
    .bist_enable     (bist_list_enable),
    .bist_write      (bist_list_write),
    .bist_address    (bist_list_address),
    .bist_write_data (bist_list_write_data)
  );

  // Edge lists
  mrr_edge_receiver u_west_receiver (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (west_in_valid),
    .in_tag        (west_in_tag),
    .in_data       (west_in_data),
    .in_ready      (west_in_ready),
    .ready_allow   (allow_next),
    .clear         (frame_clear_q),
    .drop          (closed),
    .frame_known   (frame_known),
    .frame_current (frame_current),
    .frame_start   (frame_start),
    .need_frame    (need_frame),
    .need_row      (need_row),
    .list_present  (west_present),
    .list_data     (west_list),
    .list_take     (west_take),
    .end_valid     (west_end_valid),
    .end_frame     (west_end_frame),
    .end_closed    (west_end_closed),
    .input_valid   (west_input_valid)
  );

  mrr_edge_receiver u_east_receiver (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (east_in_valid),
    .in_tag        (east_in_tag),
    .in_data       (east_in_data),
    .in_ready      (east_in_ready),
    .ready_allow   (allow_next),
    .clear         (frame_clear_q),
    .drop          (closed),
    .frame_known   (frame_known),
    .frame_current (frame_current),
    .frame_start   (frame_start),
    .need_frame    (need_frame),
    .need_row      (need_row),
    .list_present  (east_present),
    .list_data     (east_list),
    .list_take     (east_take),
    .end_valid     (east_end_valid),
    .end_frame     (east_end_frame),
    .end_closed    (east_end_closed),
    .input_valid   (east_input_valid)
  );

  mrr_edge_sender u_west_sender (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (west_en_q),
    .clear         (frame_clear_q),
    .message_valid (west_message_valid),
    .message_ready (west_message_ready),
    .message_tag   (message_tag),
    .message_data  (message_data),
    .out_valid     (west_out_valid),
    .out_tag       (west_out_tag),
    .out_data      (west_out_data),
    .out_ready     (west_out_ready),
    .busy          (west_sender_busy)
  );

  mrr_edge_sender u_east_sender (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (east_en_q),
    .clear         (frame_clear_q),
    .message_valid (east_message_valid),
    .message_ready (east_message_ready),
    .message_tag   (message_tag),
    .message_data  (message_data),
    .out_valid     (east_out_valid),
    .out_tag       (east_out_tag),
    .out_data      (east_out_data),
    .out_ready     (east_out_ready),
    .busy          (east_sender_busy)
  );

  // Result words
  mrr_result_out u_result_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_ready (word_ready),
    .word_data  (word_data),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .busy       (result_busy)
  );

  // Memory test
  // Keep the engine clocked for one cycle after mbist_mode falls, so that it sees the mode drop and clears its strobes.
  // The held mode resets to 1, so that this gate is open during a core reset like every other gate of the block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_mode_held <= 1'b1;
    end else begin
      mbist_mode_held <= mbist_mode_q;
    end
  end

  assign bist_clock_enable = mbist_mode_q | mbist_mode_held;

  mrr_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  mrr_mbist_engine #(
    .FIRST_COUNT         (2),
    .FIRST_ADDRESS_BITS  (HIST_ADDRESS_BITS),
    .FIRST_DATA_BITS     (BEAT_BITS),
    .SECOND_COUNT        (2),
    .SECOND_ADDRESS_BITS (COLUMN_BITS),
    .SECOND_DATA_BITS    (64)
  ) u_mbist (
    .clk               (bist_clk),
    .rst_n             (rst_n),
    .mbist_mode        (mbist_mode_q),
    .mbist_start       (mbist_start_q),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .first_enable      (bist_hist_enable),
    .first_write       (bist_hist_write),
    .first_address     (bist_hist_address),
    .first_write_data  (bist_hist_write_data),
    .first_read_data   ({hist_ram1_read_data, hist_ram0_read_data}),
    .second_enable     (bist_list_enable),
    .second_write      (bist_list_write),
    .second_address    (bist_list_address),
    .second_write_data (bist_list_write_data),
    .second_read_data  ({list1_read_data, list0_read_data})
  );

endmodule
