// Return classifier

module mrr_classifier
  import mrr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  feature_valid,
  output logic                                  feature_ready,
  input  logic [1:0]                            feature_index,
  input  logic                                  feature_last,
  input  logic [COUNT_BITS-1:0]                 feature_count,
  input  logic [AMPLITUDE_BITS-1:0]             feature_amplitude,
  input  logic [WIDTH_BITS-1:0]                 feature_width,
  input  logic [RANGE_BITS-1:0]                 feature_range,
  // The bank and peak threshold of the descriptor are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  pixel_info_t                           feature_info,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                                  pixel_valid,
  input  logic                                  pixel_ready,
  output logic [FRAME_BITS-1:0]                 pixel_frame,
  output logic [ROW_BITS-1:0]                   pixel_row,
  output logic [COLUMN_BITS-1:0]                pixel_column,
  output logic                                  pixel_first,
  output logic [COUNT_BITS-1:0]                 pixel_count,
  output logic [CANDIDATES*CLASS_BITS-1:0]      pixel_class,
  output logic [CANDIDATES*RANGE_BITS-1:0]      pixel_range,
  output logic [CANDIDATES*AMPLITUDE_BITS-1:0]  pixel_amplitude,
  output logic [CANDIDATES*WIDTH_BITS-1:0]      pixel_width,
  output logic [AGREE_TOL_BITS-1:0]             pixel_agree_tol,
  output logic [BONUS_BITS-1:0]                 pixel_bonus,
  output logic [SEPARATION_BITS-1:0]            pixel_separation,
  output logic [PENALTY_BITS-1:0]               pixel_penalty,

  output logic                                  busy
);

  // Classify the arriving return
  logic [CLASS_BITS-1:0] return_class;

  always_comb begin
    if (feature_range[RANGE_BITS-1:4] < feature_info.window_bins) begin
      return_class = CLASS_WINDOW;
    end else if (feature_width >= feature_info.rain_width && feature_amplitude < feature_info.rain_amp) begin
      return_class = CLASS_RAIN;
    end else begin
      return_class = CLASS_TARGET;
    end
  end

  // Collect the returns of a pixel, then move them to the record
  // The last return waits while the record is still occupied.
  logic                                 record_valid;
  logic [CANDIDATES*CLASS_BITS-1:0]     collect_class;
  logic [CANDIDATES*RANGE_BITS-1:0]     collect_range;
  logic [CANDIDATES*AMPLITUDE_BITS-1:0] collect_amplitude;
  logic [CANDIDATES*WIDTH_BITS-1:0]     collect_width;
  logic [CANDIDATES*CLASS_BITS-1:0]     merged_class;
  logic [CANDIDATES*RANGE_BITS-1:0]     merged_range;
  logic [CANDIDATES*AMPLITUDE_BITS-1:0] merged_amplitude;
  logic [CANDIDATES*WIDTH_BITS-1:0]     merged_width;
  logic                                 collecting;
  logic                                 take;

  assign feature_ready = ~feature_last | ~record_valid;
  assign take = feature_valid & feature_ready;

  always_comb begin
    merged_class = collect_class;
    merged_range = collect_range;
    merged_amplitude = collect_amplitude;
    merged_width = collect_width;
    // Write the slot with constant slices, since Yosys misplaces a
    // part-select write whose offset is a product of a signal.
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      if (feature_count != '0 && feature_index == 2'(slot)) begin
        merged_class[slot * CLASS_BITS +: CLASS_BITS] = return_class;
        merged_range[slot * RANGE_BITS +: RANGE_BITS] = feature_range;
        merged_amplitude[slot * AMPLITUDE_BITS +: AMPLITUDE_BITS] = feature_amplitude;
        merged_width[slot * WIDTH_BITS +: WIDTH_BITS] = feature_width;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_class <= '0;
      collect_range <= '0;
      collect_amplitude <= '0;
      collect_width <= '0;
      collecting <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (take && feature_last) begin
        collect_class <= '0;
        collect_range <= '0;
        collect_amplitude <= '0;
        collect_width <= '0;
        collecting <= 1'b0;
      end else if (take) begin
        collect_class <= merged_class;
        collect_range <= merged_range;
        collect_amplitude <= merged_amplitude;
        collect_width <= merged_width;
        collecting <= 1'b1;
      end

      if (take && feature_last) begin
        record_valid <= 1'b1;
      end else if (pixel_ready) begin
        record_valid <= 1'b0;
      end
    end
  end

  // Hold the pixel record
  always_ff @(posedge clk) begin
    if (take && feature_last) begin
      pixel_frame <= feature_info.frame;
      pixel_row <= feature_info.row;
      pixel_column <= feature_info.column;
      pixel_first <= feature_info.first;
      pixel_count <= feature_count;
      pixel_class <= merged_class;
      pixel_range <= merged_range;
      pixel_amplitude <= merged_amplitude;
      pixel_width <= merged_width;
      pixel_agree_tol <= feature_info.agree_tol;
      pixel_bonus <= feature_info.bonus;
      pixel_separation <= feature_info.separation;
      pixel_penalty <= feature_info.penalty;
    end
  end

  assign pixel_valid = record_valid;
  assign busy = collecting | record_valid;

endmodule
