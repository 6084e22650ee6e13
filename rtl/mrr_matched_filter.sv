// Symmetric matched filter

module mrr_matched_filter
  import mrr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                beat_valid,
  input  logic [BEAT_INDEX_BITS-1:0]          beat_index,
  input  logic [BEAT_BITS-1:0]                beat_data,
  input  logic [COEF_BITS-1:0]                beat_coef,

  output logic                                filter_valid,
  output logic [BEAT_INDEX_BITS-1:0]          filter_index,
  output logic [BINS_PER_BEAT*FILTER_WIDTH-1:0] filter_value,

  output logic                                busy
);

  // Window of whole beats around the center beat
  localparam int LEFT_BEATS = (LEFT_REACH + 3) / 4;
  localparam int RIGHT_BEATS = (RIGHT_REACH + 3) / 4;
  localparam int WINDOW_BEATS = LEFT_BEATS + 1 + RIGHT_BEATS;
  localparam int CENTER = LEFT_BEATS;
  localparam int WINDOW_BINS = WINDOW_BEATS * BINS_PER_BEAT;
  localparam int TREE_LEVELS = ceil_log2(HALF_TAPS);

  // Return the number of sums at one level of the adder tree
  function automatic int level_size(input int level);
    int size;
    size = HALF_TAPS;
    for (int step = 0; step < level; step++) begin
      size = (size + 1) / 2;
    end
    return size;
  endfunction

  logic                       entry_valid [WINDOW_BEATS];
  logic                       entry_start [WINDOW_BEATS];
  logic [BEAT_INDEX_BITS-1:0] entry_index [WINDOW_BEATS];
  logic [BEAT_BITS-1:0]       entry_data  [WINDOW_BEATS];
  logic [COEF_BITS-1:0]       entry_coef  [WINDOW_BEATS];
  logic                       stepped;
  logic                       tail_pending;
  logic                       step;

  // Step on every beat, and on idle cycles while a pixel tail is unfinished
  always_comb begin
    tail_pending = 1'b0;
    for (int position = CENTER + 1; position < WINDOW_BEATS; position++) begin
      if (entry_valid[position]) begin
        tail_pending = (entry_index[position] == BEAT_INDEX_BITS'(BEATS - 1));
      end
    end
  end

  assign step = beat_valid | tail_pending;

  // Shift the window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int position = 0; position < WINDOW_BEATS; position++) begin
        entry_valid[position] <= 1'b0;
      end
      stepped <= 1'b0;
    end else begin
      if (step) begin
        for (int position = 0; position < WINDOW_BEATS - 1; position++) begin
          entry_valid[position] <= entry_valid[position + 1];
        end
        entry_valid[WINDOW_BEATS - 1] <= beat_valid;
      end
      stepped <= step;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      for (int position = 0; position < WINDOW_BEATS - 1; position++) begin
        entry_start[position] <= entry_start[position + 1];
        entry_index[position] <= entry_index[position + 1];
        entry_data[position] <= entry_data[position + 1];
        entry_coef[position] <= entry_coef[position + 1];
      end
      entry_start[WINDOW_BEATS - 1] <= (beat_index == '0);
      entry_index[WINDOW_BEATS - 1] <= beat_index;
      entry_data[WINDOW_BEATS - 1] <= beat_data;
      entry_coef[WINDOW_BEATS - 1] <= beat_coef;
    end
  end

  // Mask beats that are not of the center pixel
  // A left beat belongs to it when the center index reaches back that far,
  // a right beat when no bubble or pixel start lies in between.
  logic [BIN_BITS-1:0] window_bin [WINDOW_BINS];
  logic                keep [WINDOW_BEATS];
  logic                chain;

  always_comb begin
    for (int position = 0; position < CENTER; position++) begin
      keep[position] = (int'(entry_index[CENTER]) >= CENTER - position);
    end
    keep[CENTER] = 1'b1;
    chain = 1'b1;
    for (int position = CENTER + 1; position < WINDOW_BEATS; position++) begin
      chain = chain & entry_valid[position] & ~entry_start[position];
      keep[position] = chain;
    end
    for (int position = 0; position < WINDOW_BEATS; position++) begin
      for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
        window_bin[position * BINS_PER_BEAT + bin] = keep[position] ? entry_data[position][bin * BIN_BITS +: BIN_BITS] : '0;
      end
    end
  end

  // Pre-add the symmetric tap pairs
  logic                       presum_valid;
  logic [BEAT_INDEX_BITS-1:0] presum_index;
  logic [PRESUM_WIDTH-1:0]    presum [BINS_PER_BEAT][HALF_TAPS];
  logic [3:0]                 presum_coef [HALF_TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      presum_valid <= 1'b0;
    end else begin
      presum_valid <= stepped & entry_valid[CENTER];
    end
  end

  always_ff @(posedge clk) begin
    presum_index <= entry_index[CENTER];
    for (int tap = 0; tap < HALF_TAPS; tap++) begin
      presum_coef[tap] <= entry_coef[CENTER][4 * tap +: 4];
    end
    for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
      for (int tap = 0; tap < HALF_TAPS; tap++) begin
        if (tap == TAPS - 1 - tap) begin
          presum[bin][tap] <= PRESUM_WIDTH'(window_bin[CENTER * BINS_PER_BEAT + bin + tap - LEFT_REACH]);
        end else begin
          presum[bin][tap] <= PRESUM_WIDTH'(window_bin[CENTER * BINS_PER_BEAT + bin + tap - LEFT_REACH])
                            + PRESUM_WIDTH'(window_bin[CENTER * BINS_PER_BEAT + bin + TAPS - 1 - tap - LEFT_REACH]);
        end
      end
    end
  end

  // Weight each pair with its coefficient
  logic [FILTER_WIDTH-1:0]    tree [TREE_LEVELS + 1][BINS_PER_BEAT][HALF_TAPS];
  logic                       tree_valid [TREE_LEVELS + 1];
  logic [BEAT_INDEX_BITS-1:0] tree_index [TREE_LEVELS + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid[0] <= 1'b0;
    end else begin
      tree_valid[0] <= presum_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_index[0] <= presum_index;
    for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
      for (int tap = 0; tap < HALF_TAPS; tap++) begin
        tree[0][bin][tap] <= FILTER_WIDTH'(PRODUCT_WIDTH'(presum[bin][tap]) * PRODUCT_WIDTH'(presum_coef[tap]));
      end
    end
  end

  // Sum the products pairwise, one register per level
  for (genvar level = 0; level < TREE_LEVELS; level++) begin : g_level
    localparam int INPUTS = level_size(level);
    localparam int OUTPUTS = level_size(level + 1);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tree_valid[level + 1] <= 1'b0;
      end else begin
        tree_valid[level + 1] <= tree_valid[level];
      end
    end

    always_ff @(posedge clk) begin
      tree_index[level + 1] <= tree_index[level];
      for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
        for (int node = 0; node < OUTPUTS; node++) begin
          if (2 * node + 1 < INPUTS) begin
            tree[level + 1][bin][node] <= tree[level][bin][2 * node] + tree[level][bin][2 * node + 1];
          end else begin
            tree[level + 1][bin][node] <= tree[level][bin][2 * node];
          end
        end
      end
    end
  end

  // Drive the filtered beat
  assign filter_valid = tree_valid[TREE_LEVELS];
  assign filter_index = tree_index[TREE_LEVELS];

  for (genvar bin = 0; bin < BINS_PER_BEAT; bin++) begin : g_value
    assign filter_value[bin * FILTER_WIDTH +: FILTER_WIDTH] = tree[TREE_LEVELS][bin][0];
  end

  always_comb begin
    busy = tail_pending | presum_valid;
    for (int level = 0; level <= TREE_LEVELS; level++) begin
      busy = busy | tree_valid[level];
    end
  end

endmodule
