// Peak finder

module mrr_peak_finder
  import mrr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 filter_valid,
  input  logic [BEAT_INDEX_BITS-1:0]           filter_index,
  input  logic [BINS_PER_BEAT*FILTER_WIDTH-1:0] filter_value,

  input  logic                                 pixel_done,
  input  pixel_info_t                          pixel_info,

  output logic                                 candidate_valid,
  input  logic                                 candidate_ready,
  output logic [COUNT_BITS-1:0]                candidate_count,
  output logic [CANDIDATES*BIN_INDEX_BITS-1:0] candidate_bin,
  output pixel_info_t                          candidate_info,

  output logic                                 busy
);

  localparam int KEY_BITS = FILTER_WIDTH + 1;
  localparam logic [BEAT_INDEX_BITS-1:0] LAST_BEAT = BEAT_INDEX_BITS'(BEATS - 1);

  // Order key: valid entries above empty ones, then by filtered value
  typedef struct packed {
    logic [KEY_BITS-1:0]       key;
    logic [BIN_INDEX_BITS-1:0] bin;
  } peak_t;

  // Return the peak with its key, or an empty entry
  function automatic peak_t make_peak(input logic valid, input logic [FILTER_WIDTH-1:0] value,
                                      input logic [BIN_INDEX_BITS-1:0] bin);
    peak_t peak;
    peak.key = valid ? {1'b1, value} : '0;
    peak.bin = bin;
    return peak;
  endfunction

  typedef peak_t [CANDIDATES-1:0] peak_list_t;

  // Merge two new peaks into a sorted list, keeping the four strongest
  // The new peaks lie above every listed bin, so a listed peak wins a tie.
  function automatic peak_list_t merge_peaks(input peak_list_t list, input peak_t lower, input peak_t upper);
    logic [CANDIDATES+1:0][2:0] rank;
    peak_t [CANDIDATES+1:0]     item;
    peak_list_t                 merged;
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      item[slot] = list[slot];
      rank[slot] = 3'(slot) + 3'(lower.key > list[slot].key) + 3'(upper.key > list[slot].key);
    end
    item[CANDIDATES] = lower;
    item[CANDIDATES + 1] = upper;
    rank[CANDIDATES] = 3'(upper.key > lower.key);
    rank[CANDIDATES + 1] = 3'(lower.key >= upper.key);
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      rank[CANDIDATES] = rank[CANDIDATES] + 3'(list[slot].key >= lower.key);
      rank[CANDIDATES + 1] = rank[CANDIDATES + 1] + 3'(list[slot].key >= upper.key);
    end
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      merged[slot] = '0;
      for (int source = 0; source < CANDIDATES + 2; source++) begin
        if (rank[source] == 3'(slot)) begin
          merged[slot] = merged[slot] | item[source];
        end
      end
    end
    return merged;
  endfunction

  // Unpack the filtered beat
  logic [FILTER_WIDTH-1:0] value [BINS_PER_BEAT];

  for (genvar bin = 0; bin < BINS_PER_BEAT; bin++) begin : g_value
    assign value[bin] = filter_value[bin * FILTER_WIDTH +: FILTER_WIDTH];
  end

  // Keep the last two values of the previous beat
  logic [FILTER_WIDTH-1:0] previous [2];

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      previous[0] <= value[BINS_PER_BEAT - 2];
      previous[1] <= value[BINS_PER_BEAT - 1];
    end
  end

  // Find local maxima at bins 4i-1 to 4i+2, and bin 511 on the last beat
  logic [FILTER_WIDTH-1:0] around [BINS_PER_BEAT + 2];
  logic [BINS_PER_BEAT-1:0] is_peak;
  logic                     tail_peak;
  peak_t                    found_lower;
  peak_t                    found_upper;

  always_comb begin
    around[0] = (filter_index == '0) ? '0 : previous[0];
    around[1] = (filter_index == '0) ? '0 : previous[1];
    for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
      around[bin + 2] = value[bin];
    end
    for (int offset = 0; offset < BINS_PER_BEAT; offset++) begin
      is_peak[offset] = (around[offset + 1] > around[offset]) && (around[offset + 1] >= around[offset + 2]);
    end
    if (filter_index == '0) begin
      is_peak[0] = 1'b0;
    end
    tail_peak = (filter_index == LAST_BEAT) && (around[BINS_PER_BEAT + 1] > around[BINS_PER_BEAT]);

    // Two maxima are never adjacent, so at most two of four bins qualify
    found_lower = '0;
    found_upper = '0;
    for (int offset = BINS_PER_BEAT - 1; offset >= 0; offset--) begin
      if (is_peak[offset]) begin
        found_lower = make_peak(1'b1, around[offset + 1], {filter_index, 2'b00} + BIN_INDEX_BITS'(offset) - 1'b1);
      end
    end
    for (int offset = 0; offset < BINS_PER_BEAT; offset++) begin
      if (is_peak[offset]) begin
        found_upper = make_peak(1'b1, around[offset + 1], {filter_index, 2'b00} + BIN_INDEX_BITS'(offset) - 1'b1);
      end
    end
    if (found_upper.bin == found_lower.bin) begin
      found_upper = '0;
    end
  end

  // Register the maxima of this beat
  logic  detect_valid;
  logic  detect_start;
  logic  detect_end;
  peak_t detect_lower;
  peak_t detect_upper;
  peak_t detect_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_valid <= 1'b0;
    end else begin
      detect_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    detect_start <= (filter_index == '0);
    detect_end <= (filter_index == LAST_BEAT);
    detect_lower <= found_lower;
    detect_upper <= found_upper;
    detect_tail <= make_peak(tail_peak, around[BINS_PER_BEAT + 1], '1);
  end

  // Merge them into the running list, which restarts with every pixel
  peak_list_t list;
  peak_list_t list_base;
  peak_list_t list_next;
  logic  list_final;
  peak_t list_tail;

  // Clear only the valid bits at a pixel start, since empty entries rank last whatever their value
  for (genvar slot = 0; slot < CANDIDATES; slot++) begin : g_base
    assign list_base[slot] = {list[slot].key[KEY_BITS-1] & ~detect_start, list[slot].key[KEY_BITS-2:0], list[slot].bin};
  end

  assign list_next = merge_peaks(list_base, detect_lower, detect_upper);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_final <= 1'b0;
    end else begin
      list_final <= detect_valid & detect_end;
    end
  end

  always_ff @(posedge clk) begin
    if (detect_valid) begin
      list <= list_next;
      list_tail <= detect_tail;
    end
  end

  // Hold the descriptor of the completed pixel until its list is final
  logic        info_valid;
  pixel_info_t info_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
    end else if (pixel_done) begin
      info_valid <= 1'b1;
    end else if (list_final) begin
      info_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_done) begin
      info_held <= pixel_info;
    end
  end

  // Add bin 511, then keep the peaks at or above the threshold
  // Passing peaks form a prefix of the sorted list, so the count suffices.
  // The threshold test runs beside the merge on the unsorted entries.
  peak_list_t            final_list;
  logic [COUNT_BITS-1:0] final_count;
  logic [CANDIDATES:0]   passes;

  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      passes[slot] = list[slot].key[KEY_BITS-1]
                   && (THRESHOLD_BITS'(list[slot].key[FILTER_WIDTH-1:0]) >= info_held.peak_thr);
    end
    passes[CANDIDATES] = list_tail.key[KEY_BITS-1]
                       && (THRESHOLD_BITS'(list_tail.key[FILTER_WIDTH-1:0]) >= info_held.peak_thr);
    final_list = merge_peaks(list, list_tail, '0);
    final_count = '0;
    for (int slot = 0; slot <= CANDIDATES; slot++) begin
      final_count = final_count + COUNT_BITS'(passes[slot]);
    end
    if (final_count > COUNT_BITS'(CANDIDATES)) begin
      final_count = COUNT_BITS'(CANDIDATES);
    end
  end

  // Offer the candidates to the feature extractor
  // A final list never meets a full output register, because the input stage
  // reuses a bank only after the extractor has finished the pixel before.
  logic                                 out_valid;
  logic [COUNT_BITS-1:0]                out_count;
  logic [CANDIDATES*BIN_INDEX_BITS-1:0] out_bin;
  pixel_info_t                          out_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (list_final) begin
      out_valid <= 1'b1;
    end else if (candidate_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (list_final) begin
      out_count <= final_count;
      out_info <= info_held;
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        out_bin[slot * BIN_INDEX_BITS +: BIN_INDEX_BITS] <= final_list[slot].bin;
      end
    end
  end

  assign candidate_valid = out_valid;
  assign candidate_count = out_count;
  assign candidate_bin = out_bin;
  assign candidate_info = out_info;
  assign busy = info_valid | list_final | out_valid;

endmodule
