// Feature extractor

module mrr_feature_extractor
  import mrr_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 candidate_valid,
  output logic                                 candidate_ready,
  input  logic [COUNT_BITS-1:0]                candidate_count,
  input  logic [CANDIDATES*BIN_INDEX_BITS-1:0] candidate_bin,
  input  pixel_info_t                          candidate_info,

  output logic                                 reread_enable,
  output logic                                 reread_bank,
  output logic [BEAT_INDEX_BITS-1:0]           reread_address,
  input  logic [BEAT_BITS-1:0]                 ram0_read_data,
  input  logic [BEAT_BITS-1:0]                 ram1_read_data,
  output logic                                 bank_release,
  output logic                                 release_bank,

  output logic                                 feature_valid,
  input  logic                                 feature_ready,
  output logic [1:0]                           feature_index,
  output logic                                 feature_last,
  output logic [COUNT_BITS-1:0]                feature_count,
  output logic [AMPLITUDE_BITS-1:0]            feature_amplitude,
  output logic [WIDTH_BITS-1:0]                feature_width,
  output logic [RANGE_BITS-1:0]                feature_range,
  output pixel_info_t                          feature_info,

  output logic                                 busy
);

  localparam int WORD_BITS = 4;
  localparam int BASE_BITS = BEAT_INDEX_BITS;
  localparam int SUM_BITS = 18;
  localparam int MOMENT_BITS = 23;
  localparam int QUOTIENT_BITS = 10;
  localparam int REMAINDER_BITS = SUM_BITS + 1;
  localparam logic [BASE_BITS-1:0] BASE_LIMIT = BASE_BITS'(BEATS - WINDOW_WORDS);

  // Read tag carried beside each word
  typedef struct packed {
    logic [1:0]           candidate;
    logic [WORD_BITS-1:0] word;
    logic                 peak_word;
    logic                 left;
    logic                 last;
  } tag_t;

  // Pixel under work
  logic                                active;
  logic [COUNT_BITS-1:0]               count_q;
  logic [BIN_INDEX_BITS-1:0]           peak_bin [CANDIDATES];
  logic [1:0]                          bin_offset [CANDIDATES];
  logic [BASE_BITS-1:0]                base_word [CANDIDATES];
  logic [WORD_BITS-1:0]                peak_word [CANDIDATES];
  pixel_info_t                         info_q;
  logic                                accept;

  assign candidate_ready = ~active;
  assign accept = candidate_valid & ~active;

  // Place the 16-word window around each peak
  logic [BASE_BITS-1:0] new_base [CANDIDATES];
  logic [WORD_BITS-1:0] new_peak_word [CANDIDATES];

  always_comb begin
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      logic [BASE_BITS-1:0] word;
      word = candidate_bin[slot * BIN_INDEX_BITS + 2 +: BASE_BITS];
      if (word < BASE_BITS'(7)) begin
        new_base[slot] = '0;
      end else if (word - BASE_BITS'(7) > BASE_LIMIT) begin
        new_base[slot] = BASE_LIMIT;
      end else begin
        new_base[slot] = word - BASE_BITS'(7);
      end
      new_peak_word[slot] = WORD_BITS'(word - new_base[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      count_q <= candidate_count;
      info_q <= candidate_info;
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        peak_bin[slot] <= candidate_bin[slot * BIN_INDEX_BITS +: BIN_INDEX_BITS];
        bin_offset[slot] <= candidate_bin[slot * BIN_INDEX_BITS +: 2];
        base_word[slot] <= new_base[slot];
        peak_word[slot] <= new_peak_word[slot];
      end
    end
  end

  // Issue reads: the peak word, the words to its right, then those to its left
  logic                 issuing;
  logic [1:0]           issue_candidate;
  logic [WORD_BITS-1:0] issue_step;
  logic [1:0]           credits;
  logic                 issue;
  logic                 take_credit;
  logic                 give_credit;
  logic [WORD_BITS-1:0] right_span;
  logic                 on_right;
  logic [WORD_BITS-1:0] issue_word;
  logic                 out_valid;
  logic                 out_last;
  logic                 out_empty;
  logic                 out_fire;

  assign right_span = WORD_BITS'(WINDOW_WORDS - 1) - peak_word[issue_candidate];
  assign on_right = (issue_step <= right_span);
  assign issue_word = on_right ? peak_word[issue_candidate] + issue_step : WORD_BITS'(WINDOW_WORDS - 1) - issue_step;
  // Start a candidate only with a credit
  // Three credits cover the accumulator hold, the divider and the output register.
  assign issue = issuing & ((issue_step != '0) | (credits != '0));
  assign take_credit = issue & (issue_step == '0);
  assign out_fire = out_valid & feature_ready;
  assign give_credit = out_fire & ~out_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      issue_candidate <= '0;
      issue_step <= '0;
      credits <= 2'd3;
    end else begin
      if (accept) begin
        active <= 1'b1;
        issuing <= (candidate_count != '0);
        issue_candidate <= '0;
        issue_step <= '0;
      end else begin
        if (out_fire && out_last) begin
          active <= 1'b0;
        end
        if (issue) begin
          issue_step <= issue_step + 1'b1;
          if (issue_step == '1) begin
            if (COUNT_BITS'(issue_candidate) + 1'b1 == count_q) begin
              issuing <= 1'b0;
            end
            issue_candidate <= issue_candidate + 1'b1;
          end
        end
      end
      credits <= credits - 2'(take_credit) + 2'(give_credit);
    end
  end

  // Register the read request
  logic                 read_q;
  logic [BASE_BITS-1:0] address_q;
  tag_t [3:0]           tag;
  logic [3:0]           tag_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      for (int stage = 0; stage < 4; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      read_q <= issue;
      tag_valid[0] <= issue;
      for (int stage = 1; stage < 4; stage++) begin
        tag_valid[stage] <= tag_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    address_q <= base_word[issue_candidate] + BASE_BITS'(issue_word);
    tag[0].candidate <= issue_candidate;
    tag[0].word <= issue_word;
    tag[0].peak_word <= (issue_step == '0);
    tag[0].left <= ~on_right;
    tag[0].last <= (issue_step == '1);
    for (int stage = 1; stage < 4; stage++) begin
      tag[stage] <= tag[stage - 1];
    end
  end

  assign reread_enable = read_q;
  assign reread_bank = info_q.bank;
  assign reread_address = address_q;

  // Capture both SRAM outputs with no logic in front of the registers
  logic [BEAT_BITS-1:0] dout0_q;
  logic [BEAT_BITS-1:0] dout1_q;

  always_ff @(posedge clk) begin
    dout0_q <= ram0_read_data;
    dout1_q <= ram1_read_data;
  end

  // Select the bank and the peak bin
  logic [BEAT_BITS-1:0]      word_q;
  logic [AMPLITUDE_BITS-1:0] amplitude_q;
  logic [BEAT_BITS-1:0]      bank_word;
  logic [1:0]                select_bin;

  assign bank_word = info_q.bank ? dout1_q : dout0_q;
  assign select_bin = bin_offset[tag[2].candidate];

  always_ff @(posedge clk) begin
    word_q <= bank_word;
    amplitude_q <= bank_word[select_bin * BIN_BITS +: BIN_BITS];
  end

  // Compare every bin with half the amplitude
  logic [BIN_BITS-1:0]       bin_value [BINS_PER_BEAT];
  logic [BIN_BITS-2:0]       half_now;
  logic [BIN_BITS-2:0]       half_q;
  logic [AMPLITUDE_BITS-1:0] amplitude_of [CANDIDATES];
  logic [BINS_PER_BEAT-1:0]  above_a;
  logic [BEAT_BITS-1:0]      word_a;

  for (genvar bin = 0; bin < BINS_PER_BEAT; bin++) begin : g_bin
    assign bin_value[bin] = word_q[bin * BIN_BITS +: BIN_BITS];
  end

  assign half_now = tag[3].peak_word ? amplitude_q[AMPLITUDE_BITS-1:1] : half_q;

  always_ff @(posedge clk) begin
    if (tag_valid[3] && tag[3].peak_word) begin
      half_q <= half_now;
      amplitude_of[tag[3].candidate] <= amplitude_q;
    end
    for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
      above_a[bin] <= (bin_value[bin] >= {1'b0, half_now});
    end
    word_a <= word_q;
  end

  tag_t tag_a;
  logic valid_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= tag_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    tag_a <= tag[3];
  end

  // Grow the region outward from the peak, word by word
  logic [1:0]               peak_offset;
  logic [BINS_PER_BEAT-1:0] in_region;
  logic                     run;
  logic                     alive_right;
  logic                     alive_left;
  logic                     alive_right_next;
  logic                     alive_left_next;

  assign peak_offset = bin_offset[tag_a.candidate];

  always_comb begin
    in_region = '0;
    alive_right_next = alive_right;
    alive_left_next = alive_left;
    if (tag_a.peak_word) begin
      run = 1'b1;
      for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
        if (2'(bin) >= peak_offset) begin
          run = run & above_a[bin];
          in_region[bin] = run;
        end
      end
      alive_right_next = run;
      run = 1'b1;
      for (int bin = BINS_PER_BEAT - 1; bin >= 0; bin--) begin
        if (2'(bin) < peak_offset) begin
          run = run & above_a[bin];
          in_region[bin] = run;
        end
      end
      alive_left_next = run;
    end else if (!tag_a.left) begin
      run = alive_right;
      for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
        run = run & above_a[bin];
        in_region[bin] = run;
      end
      alive_right_next = run;
    end else begin
      run = alive_left;
      for (int bin = BINS_PER_BEAT - 1; bin >= 0; bin--) begin
        run = run & above_a[bin];
        in_region[bin] = run;
      end
      alive_left_next = run;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive_right <= 1'b0;
      alive_left <= 1'b0;
    end else if (valid_a) begin
      alive_right <= alive_right_next;
      alive_left <= alive_left_next;
    end
  end

  // Sum the region bins of this word and their offsets within it
  logic [BIN_BITS-1:0] masked [BINS_PER_BEAT];
  logic [15:0]         word_sum_b;
  logic [15:0]         word_moment_b;
  logic [2:0]          word_count_b;
  logic [1:0]          candidate_b;
  logic [WORD_BITS-1:0] word_b;
  logic                peak_word_b;
  logic                last_b;
  logic                valid_b;

  always_comb begin
    for (int bin = 0; bin < BINS_PER_BEAT; bin++) begin
      masked[bin] = in_region[bin] ? word_a[bin * BIN_BITS +: BIN_BITS] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    word_sum_b <= 16'(masked[0]) + 16'(masked[1]) + 16'(masked[2]) + 16'(masked[3]);
    word_moment_b <= 16'(masked[1]) + {3'b000, masked[2], 1'b0} + 16'(masked[3]) + {3'b000, masked[3], 1'b0};
    word_count_b <= 3'(in_region[0]) + 3'(in_region[1]) + 3'(in_region[2]) + 3'(in_region[3]);
    candidate_b <= tag_a.candidate;
    word_b <= tag_a.word;
    peak_word_b <= tag_a.peak_word;
    last_b <= tag_a.last;
  end

  // Accumulate the sum and width, and weight the word sum by its position
  logic [SUM_BITS-1:0]   sum_acc;
  logic [SUM_BITS-1:0]   sum_next;
  logic [WIDTH_BITS-1:0] width_acc;
  logic [WIDTH_BITS-1:0] width_next;
  logic [SUM_BITS-1:0]   sum_final;
  logic [WIDTH_BITS-1:0] width_final;
  logic [19:0]           weighted_c;
  logic [15:0]           word_moment_c;
  logic                  valid_c;
  logic [1:0]            candidate_c;
  logic                  peak_word_c;
  logic                  last_c;

  assign sum_next = (peak_word_b ? '0 : sum_acc) + SUM_BITS'(word_sum_b);
  assign width_next = (peak_word_b ? '0 : width_acc) + WIDTH_BITS'(word_count_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
    end else begin
      valid_c <= valid_b;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_b) begin
      sum_acc <= sum_next;
      width_acc <= width_next;
      if (last_b) begin
        sum_final <= sum_next;
        width_final <= width_next;
      end
    end
    weighted_c <= 20'(word_sum_b) * 20'(word_b);
    word_moment_c <= word_moment_b;
    candidate_c <= candidate_b;
    peak_word_c <= peak_word_b;
    last_c <= last_b;
  end

  // Accumulate the first moment about the window start
  logic [MOMENT_BITS-1:0] moment_acc;
  logic [MOMENT_BITS-1:0] moment_next;
  logic                   hold_valid;
  logic [1:0]             hold_candidate;
  logic [SUM_BITS-1:0]    hold_sum;
  logic [MOMENT_BITS-1:0] hold_moment;
  logic [WIDTH_BITS-1:0]  hold_width;
  logic                   hold_take;

  assign moment_next = (peak_word_c ? '0 : moment_acc)
                     + MOMENT_BITS'({weighted_c, 2'b00}) + MOMENT_BITS'(word_moment_c);

  always_ff @(posedge clk) begin
    if (valid_c) begin
      moment_acc <= moment_next;
    end
    if (valid_c && last_c) begin
      hold_candidate <= candidate_c;
      hold_sum <= sum_final;
      hold_moment <= moment_next;
      hold_width <= width_final;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (valid_c && last_c) begin
      hold_valid <= 1'b1;
    end else if (hold_take) begin
      hold_valid <= 1'b0;
    end
  end

  // Divide 16*M by S, one quotient bit per cycle
  // M never exceeds 63*S, so the quotient fits in ten bits and M/64 < S.
  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_RUN,
    DIVIDE_DONE
  } divide_state_t;

  divide_state_t              divide_state;
  logic [3:0]                 divide_steps;
  logic [SUM_BITS-1:0]        divisor;
  logic [REMAINDER_BITS-1:0]  remainder;
  logic [QUOTIENT_BITS-1:0]   dividend_low;
  logic [QUOTIENT_BITS-1:0]   quotient;
  logic [REMAINDER_BITS:0]    trial;
  logic [1:0]                 divide_candidate;
  logic [WIDTH_BITS-1:0]      divide_width;
  logic                       divide_empty;
  logic                       out_free;

  assign hold_take = hold_valid & (divide_state == DIVIDE_IDLE);
  assign trial = {remainder, dividend_low[QUOTIENT_BITS-1]};
  assign out_free = ~out_valid | feature_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_state <= DIVIDE_IDLE;
      divide_steps <= '0;
    end else begin
      case (divide_state)
        DIVIDE_IDLE: begin
          if (hold_take) begin
            divide_state <= DIVIDE_RUN;
            divide_steps <= 4'(QUOTIENT_BITS - 1);
          end
        end
        DIVIDE_RUN: begin
          divide_steps <= divide_steps - 1'b1;
          if (divide_steps == '0) begin
            divide_state <= DIVIDE_DONE;
          end
        end
        DIVIDE_DONE: begin
          if (out_free) begin
            divide_state <= DIVIDE_IDLE;
          end
        end
        default: begin
          divide_state <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (hold_take) begin
      divisor <= hold_sum;
      remainder <= REMAINDER_BITS'(hold_moment[MOMENT_BITS-1:6]);
      dividend_low <= {hold_moment[5:0], 4'b0000};
      quotient <= '0;
      divide_candidate <= hold_candidate;
      divide_width <= hold_width;
      divide_empty <= (hold_sum == '0);
    end else if (divide_state == DIVIDE_RUN) begin
      dividend_low <= {dividend_low[QUOTIENT_BITS-2:0], 1'b0};
      if (trial >= (REMAINDER_BITS + 1)'(divisor)) begin
        remainder <= REMAINDER_BITS'(trial - (REMAINDER_BITS + 1)'(divisor));
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b1};
      end else begin
        remainder <= REMAINDER_BITS'(trial);
        quotient <= {quotient[QUOTIENT_BITS-2:0], 1'b0};
      end
    end
  end

  // Form the return and offer it to the classifier
  logic                      divide_out;
  logic [1:0]                out_index;
  logic [AMPLITUDE_BITS-1:0] out_amplitude;
  logic [WIDTH_BITS-1:0]     out_width;
  logic [RANGE_BITS-1:0]     out_range;
  logic                      release_q;

  assign divide_out = (divide_state == DIVIDE_DONE) & out_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (accept && candidate_count == '0) begin
        out_valid <= 1'b1;
      end else if (divide_out) begin
        out_valid <= 1'b1;
      end else if (feature_ready) begin
        out_valid <= 1'b0;
      end
      release_q <= out_fire & out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && candidate_count == '0) begin
      out_index <= '0;
      out_last <= 1'b1;
      out_empty <= 1'b1;
      out_amplitude <= '0;
      out_width <= '0;
      out_range <= '0;
    end else if (divide_out) begin
      out_index <= divide_candidate;
      out_last <= (COUNT_BITS'(divide_candidate) + 1'b1 == count_q);
      out_empty <= 1'b0;
      out_amplitude <= amplitude_of[divide_candidate];
      out_width <= divide_width;
      if (divide_empty) begin
        out_range <= {peak_bin[divide_candidate], 4'b0000};
      end else begin
        out_range <= {base_word[divide_candidate], 6'b000000} + RANGE_BITS'(quotient);
      end
    end
  end

  assign feature_valid = out_valid;
  assign feature_index = out_index;
  assign feature_last = out_last;
  assign feature_count = count_q;
  assign feature_amplitude = out_amplitude;
  assign feature_width = out_width;
  assign feature_range = out_range;
  assign feature_info = info_q;

  // Release the bank once the last return has left
  assign bank_release = release_q;
  assign release_bank = info_q.bank;
  assign busy = active;

endmodule
