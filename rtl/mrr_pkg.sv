// Resolver shared constants and types

package mrr_pkg;

  // Return the smallest exponent whose power of two reaches value
  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result = result + 1;
    end
    return result;
  endfunction

  // Matched filter sizing, 6 to 12 taps
  localparam int TAPS = 6;
  localparam int HALF_TAPS = (TAPS + 1) / 2;
  localparam int LEFT_REACH = TAPS / 2;
  localparam int RIGHT_REACH = TAPS - 1 - LEFT_REACH;
  localparam int FILTER_WIDTH = 12 + 4 + ceil_log2(TAPS);
  localparam int PRESUM_WIDTH = 13;
  localparam int PRODUCT_WIDTH = 17;

  // Histogram geometry
  localparam int BIN_BITS = 12;
  localparam int BINS_PER_BEAT = 4;
  localparam int BEAT_BITS = BIN_BITS * BINS_PER_BEAT;
  localparam int BEATS = 128;
  localparam int BEAT_INDEX_BITS = 7;
  localparam int BIN_INDEX_BITS = 9;
  localparam int HIST_ADDRESS_BITS = 8;

  // Frame position
  localparam int FRAME_BITS = 4;
  localparam int ROW_BITS = 8;
  localparam int COLUMN_BITS = 6;

  // Returns
  localparam int CANDIDATES = 4;
  localparam int COUNT_BITS = 3;
  localparam int CLASS_BITS = 2;
  localparam int RANGE_BITS = 13;
  localparam int AMPLITUDE_BITS = 12;
  localparam int WIDTH_BITS = 7;
  localparam int WINDOW_WORDS = 16;

  // Configuration fields
  localparam int COEF_BITS = 24;
  localparam int THRESHOLD_BITS = 20;
  localparam int WINDOW_BINS_BITS = 9;
  localparam int RAIN_WIDTH_BITS = 7;
  localparam int RAIN_AMP_BITS = 12;
  localparam int AGREE_TOL_BITS = 8;
  localparam int BONUS_BITS = 4;
  localparam int SEPARATION_BITS = 8;
  localparam int PENALTY_BITS = 8;

  // Classes
  localparam logic [CLASS_BITS-1:0] CLASS_WINDOW = 2'd1;
  localparam logic [CLASS_BITS-1:0] CLASS_RAIN = 2'd2;
  localparam logic [CLASS_BITS-1:0] CLASS_TARGET = 2'd3;

  // Pixel descriptor carried from the input stage to the classifier
  typedef struct packed {
    logic [FRAME_BITS-1:0] frame;
    logic [ROW_BITS-1:0] row;
    logic [COLUMN_BITS-1:0] column;
    logic first;
    logic bank;
    logic [THRESHOLD_BITS-1:0] peak_thr;
    logic [WINDOW_BINS_BITS-1:0] window_bins;
    logic [RAIN_WIDTH_BITS-1:0] rain_width;
    logic [RAIN_AMP_BITS-1:0] rain_amp;
    logic [AGREE_TOL_BITS-1:0] agree_tol;
    logic [BONUS_BITS-1:0] bonus;
    logic [SEPARATION_BITS-1:0] separation;
    logic [PENALTY_BITS-1:0] penalty;
  } pixel_info_t;

endpackage
