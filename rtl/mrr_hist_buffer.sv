// Histogram input stage

module mrr_hist_buffer
  import mrr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Histogram port
  input  logic                        hist_valid,
  input  logic                        hist_sof,
  input  logic [FRAME_BITS-1:0]       hist_frame,
  input  logic [BEAT_BITS-1:0]        hist_data,
  output logic                        hist_ready,
  input  logic                        ready_allow,

  // Processing parameters
  input  logic [COEF_BITS-1:0]        cfg_coef,
  input  logic [THRESHOLD_BITS-1:0]   cfg_peak_thr,
  input  logic [WINDOW_BINS_BITS-1:0] cfg_window_bins,
  input  logic [RAIN_WIDTH_BITS-1:0]  cfg_rain_width,
  input  logic [RAIN_AMP_BITS-1:0]    cfg_rain_amp,
  input  logic [AGREE_TOL_BITS-1:0]   cfg_agree_tol,
  input  logic [BONUS_BITS-1:0]       cfg_bonus,
  input  logic [SEPARATION_BITS-1:0]  cfg_separation,
  input  logic [PENALTY_BITS-1:0]     cfg_penalty,

  // Frame alignment
  input  logic                        frame_hold,
  input  logic                        frame_stop,
  input  logic                        frame_discard,
  input  logic                        frame_go,
  input  logic                        frame_clear,
  output logic                        frame_wait,
  output logic [FRAME_BITS-1:0]       frame_number,
  output logic                        input_known,
  output logic [FRAME_BITS-1:0]       input_frame,

  // Neighbor progress, west in bit 0
  input  logic [1:0]                  neighbor_on,
  input  logic [1:0]                  neighbor_known,
  input  logic [1:0][FRAME_BITS-1:0]  neighbor_end,
  input  logic                        own_known,
  input  logic [FRAME_BITS-1:0]       own_frame,

  // Histogram SRAM ports
  output logic                        ram0_enable,
  output logic                        ram0_write,
  output logic [HIST_ADDRESS_BITS-1:0] ram0_address,
  output logic [BEAT_BITS-1:0]        ram0_write_data,
  output logic                        ram1_enable,
  output logic                        ram1_write,
  output logic [HIST_ADDRESS_BITS-1:0] ram1_address,
  output logic [BEAT_BITS-1:0]        ram1_write_data,

  // Reread requests and bank release
  input  logic                        reread_enable,
  input  logic                        reread_bank,
  input  logic [BEAT_INDEX_BITS-1:0]  reread_address,
  input  logic                        bank_release,
  input  logic                        release_bank,

  // Beat stream
  output logic                        beat_valid,
  output logic [BEAT_INDEX_BITS-1:0]  beat_index,
  output logic [BEAT_BITS-1:0]        beat_data,
  output logic [COEF_BITS-1:0]        beat_coef,

  // Completed pixel
  output logic                        pixel_done,
  output pixel_info_t                 pixel_info,

  // Status
  output logic                        input_busy,
  output logic                        pixel_pending
);

  // Input skid buffer, head in slot 0
  logic                       slot0_valid;
  logic                       slot1_valid;
  logic                       slot0_sof;
  logic                       slot1_sof;
  logic [FRAME_BITS-1:0]      slot0_frame;
  logic [FRAME_BITS-1:0]      slot1_frame;
  logic [BEAT_BITS-1:0]       slot0_data;
  logic [BEAT_BITS-1:0]       slot1_data;
  logic                       ready_q;
  logic                       push;
  logic                       pop;

  // Frame and pixel state
  logic                       running;
  logic                       held;
  logic                       sof_pass;
  logic [BEAT_INDEX_BITS-1:0] beat_count;
  logic [COLUMN_BITS-1:0]     column;
  logic [ROW_BITS-1:0]        row;
  logic                       first_pixel;
  logic                       write_bank;
  logic [1:0]                 bank_owned;
  logic [FRAME_BITS-1:0]      frame_id;
  logic [FRAME_BITS-1:0]      held_frame;
  logic [FRAME_BITS-1:0]      go_frame;

  // Parameters of the current frame
  logic [COEF_BITS-1:0]        frame_coef;
  logic [THRESHOLD_BITS-1:0]   frame_peak_thr;
  logic [WINDOW_BINS_BITS-1:0] frame_window_bins;
  logic [RAIN_WIDTH_BITS-1:0]  frame_rain_width;
  logic [RAIN_AMP_BITS-1:0]    frame_rain_amp;
  logic [AGREE_TOL_BITS-1:0]   frame_agree_tol;
  logic [BONUS_BITS-1:0]       frame_bonus;
  logic [SEPARATION_BITS-1:0]  frame_separation;
  logic [PENALTY_BITS-1:0]     frame_penalty;

  // Beat register toward the SRAMs and the filter
  logic                       out_valid;
  logic                       out_bank;
  logic [BEAT_INDEX_BITS-1:0] out_index;
  logic [BEAT_BITS-1:0]       out_data;
  logic                       done_q;
  pixel_info_t                info_q;

  // Head decisions
  logic flush_all;
  logic drop_partial;
  logic enter_discard;
  logic set_held;
  logic clear_held;
  logic set_pass;
  logic clear_pass;
  logic write_beat;
  logic start_frame;
  logic bank_free;
  logic pixel_complete;
  logic last_in_skid;
  logic start_blocked;

  // Stop taking beats behind a start beat that the alignment holds
  logic hold_start;

  assign hold_start = (held & ~clear_held) | set_held
                    | (frame_hold & ~sof_pass & ((push & hist_sof) | (slot0_valid & slot0_sof) | (slot1_valid & slot1_sof)));

  // Gate the registered ready so that it falls in the same cycle as ready_allow and frame_stop
  assign hist_ready = ready_q & ready_allow & ~frame_stop;
  assign push = hist_valid & hist_ready;
  assign bank_free = ~bank_owned[write_bank];

  // Find a pixel whose last beat is still in the skid buffer
  // Its beats have all passed the pins, so a stop writes them before it flushes the rest.
  assign last_in_skid = running & slot0_valid & ~slot0_sof
                      & ((beat_count == BEAT_INDEX_BITS'(BEATS - 1))
                         | ((beat_count == BEAT_INDEX_BITS'(BEATS - 2)) & slot1_valid & ~slot1_sof));

  // Keep within 7 frames of each running neighbor and of the own current frame
  // A neighbor that sent end message E has started frame E+1, and before any end message it runs the frame
  // started at frame_go. Holding the start of frame F until it reaches F-7 keeps the modulo-16 frame compares
  // of the edge-list exchange exact; a gap of 9 cannot arise while the bound holds and is held back as well.
  // The own current frame is bounded too, because frames that restart faster than the pipeline drains would
  // otherwise move it 8 or more at once, and a receiver would keep an old list under a new frame's number.
  always_comb begin
    logic [FRAME_BITS-1:0] own_gap;
    start_blocked = 1'b0;
    for (int side = 0; side < 2; side++) begin
      logic [FRAME_BITS-1:0] reached;
      logic [FRAME_BITS-1:0] gap;
      reached = neighbor_known[side] ? neighbor_end[side] + 1'b1 : go_frame;
      gap = slot0_frame - reached;
      if (neighbor_on[side] && gap[3:1] == 3'b100) begin
        start_blocked = 1'b1;
      end
    end
    own_gap = slot0_frame - (own_known ? own_frame : go_frame);
    if ((|neighbor_on) && own_gap[3:1] == 3'b100) begin
      start_blocked = 1'b1;
    end
  end

  // Decide what happens to the head beat
  always_comb begin
    flush_all = 1'b0;
    drop_partial = 1'b0;
    enter_discard = 1'b0;
    set_held = 1'b0;
    clear_held = 1'b0;
    set_pass = 1'b0;
    clear_pass = 1'b0;
    write_beat = 1'b0;
    start_frame = 1'b0;
    pop = 1'b0;
    if (frame_stop && last_in_skid) begin
      pop = 1'b1;
      write_beat = 1'b1;
      clear_held = 1'b1;
      clear_pass = 1'b1;
      if (beat_count == BEAT_INDEX_BITS'(BEATS - 1)) begin
        flush_all = 1'b1;
        drop_partial = 1'b1;
        enter_discard = 1'b1;
      end
    end else if (frame_stop) begin
      flush_all = 1'b1;
      drop_partial = 1'b1;
      enter_discard = 1'b1;
      clear_held = 1'b1;
      clear_pass = 1'b1;
    end else if (held) begin
      if (frame_go) begin
        clear_held = 1'b1;
        set_pass = 1'b1;
      end else if (frame_discard) begin
        pop = 1'b1;
        clear_held = 1'b1;
        enter_discard = 1'b1;
      end
    end else if (frame_clear && !sof_pass) begin
      drop_partial = 1'b1;
      enter_discard = 1'b1;
    end else if (slot0_valid) begin
      if (slot0_sof) begin
        // Keep a held start beat in the skid buffer
        // It has passed the pins but joins no frame until go or discard.
        if (frame_hold && !sof_pass) begin
          set_held = 1'b1;
          drop_partial = 1'b1;
        end else if (bank_free && !start_blocked) begin
          pop = 1'b1;
          write_beat = 1'b1;
          start_frame = 1'b1;
          clear_pass = 1'b1;
        end
      end else if (!running) begin
        pop = 1'b1;
      end else if (beat_count != '0 || bank_free) begin
        pop = 1'b1;
        write_beat = 1'b1;
      end
    end
  end

  assign pixel_complete = write_beat & ~start_frame & (beat_count == BEAT_INDEX_BITS'(BEATS - 1));

  // Update the skid buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (flush_all) begin
        slot0_valid <= 1'b0;
        slot1_valid <= 1'b0;
      end else if (pop) begin
        slot0_valid <= slot1_valid | push;
        slot1_valid <= slot1_valid & push;
      end else begin
        slot0_valid <= slot0_valid | push;
        slot1_valid <= slot1_valid | (slot0_valid & push);
      end
      ready_q <= ~frame_stop & ~hold_start & ~(flush_all ? 1'b0 : (pop ? (slot1_valid & push) : (slot1_valid | (slot0_valid & push))));
    end
  end

  // Move beat payloads through the skid buffer
  always_ff @(posedge clk) begin
    if (pop) begin
      if (slot1_valid) begin
        slot0_sof <= slot1_sof;
        slot0_frame <= slot1_frame;
        slot0_data <= slot1_data;
      end else begin
        slot0_sof <= hist_sof;
        slot0_frame <= hist_frame;
        slot0_data <= hist_data;
      end
      slot1_sof <= hist_sof;
      slot1_frame <= hist_frame;
      slot1_data <= hist_data;
    end else if (!slot0_valid) begin
      slot0_sof <= hist_sof;
      slot0_frame <= hist_frame;
      slot0_data <= hist_data;
    end else if (!slot1_valid) begin
      slot1_sof <= hist_sof;
      slot1_frame <= hist_frame;
      slot1_data <= hist_data;
    end
  end

  // Track frame, hold and pixel position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      held <= 1'b0;
      sof_pass <= 1'b0;
      held_frame <= '0;
      go_frame <= '0;
      beat_count <= '0;
      column <= '0;
      row <= '0;
      first_pixel <= 1'b0;
      write_bank <= 1'b0;
      bank_owned <= 2'b00;
      frame_id <= '0;
      input_known <= 1'b0;
    end else begin
      if (enter_discard) begin
        running <= 1'b0;
      end else if (start_frame) begin
        running <= 1'b1;
      end

      if (set_held) begin
        held <= 1'b1;
        held_frame <= slot0_frame;
      end else if (clear_held) begin
        held <= 1'b0;
      end

      if (set_pass) begin
        sof_pass <= 1'b1;
      end else if (clear_pass) begin
        sof_pass <= 1'b0;
      end

      if (drop_partial) begin
        beat_count <= '0;
      end else if (start_frame) begin
        beat_count <= BEAT_INDEX_BITS'(1);
      end else if (write_beat) begin
        beat_count <= beat_count + 1'b1;
      end

      // Record the newest frame started here, at frame_go as well
      // A stop can follow frame_go before the held beat is written, and the end message must still name that frame.
      if (start_frame || set_pass) begin
        input_known <= 1'b1;
      end else if (frame_clear) begin
        input_known <= 1'b0;
      end

      if (set_pass) begin
        frame_id <= held_frame;
        go_frame <= held_frame;
      end

      if (start_frame) begin
        frame_id <= slot0_frame;
        column <= '0;
        row <= '0;
        first_pixel <= 1'b1;
      end else if (pixel_complete) begin
        column <= column + 1'b1;
        if (column == '1) begin
          row <= row + 1'b1;
        end
        first_pixel <= 1'b0;
      end

      if (pixel_complete) begin
        write_bank <= ~write_bank;
      end

      // Release and claim never meet on one bank
      for (int bank = 0; bank < 2; bank++) begin
        if (pixel_complete && write_bank == 1'(bank)) begin
          bank_owned[bank] <= 1'b1;
        end else if (bank_release && release_bank == 1'(bank)) begin
          bank_owned[bank] <= 1'b0;
        end
      end
    end
  end

  // Sample the processing parameters with the frame start
  always_ff @(posedge clk) begin
    if (start_frame) begin
      frame_coef <= cfg_coef;
      frame_peak_thr <= cfg_peak_thr;
      frame_window_bins <= cfg_window_bins;
      frame_rain_width <= cfg_rain_width;
      frame_rain_amp <= cfg_rain_amp;
      frame_agree_tol <= cfg_agree_tol;
      frame_bonus <= cfg_bonus;
      frame_separation <= cfg_separation;
      frame_penalty <= cfg_penalty;
    end
  end

  // Register the beat and the completed pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      done_q <= 1'b0;
    end else begin
      out_valid <= write_beat;
      done_q <= pixel_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      out_bank <= write_bank;
      out_index <= start_frame ? '0 : beat_count;
      out_data <= slot0_data;
    end
    if (pixel_complete) begin
      info_q.frame <= frame_id;
      info_q.row <= row;
      info_q.column <= column;
      info_q.first <= first_pixel;
      info_q.bank <= write_bank;
      info_q.peak_thr <= frame_peak_thr;
      info_q.window_bins <= frame_window_bins;
      info_q.rain_width <= frame_rain_width;
      info_q.rain_amp <= frame_rain_amp;
      info_q.agree_tol <= frame_agree_tol;
      info_q.bonus <= frame_bonus;
      info_q.separation <= frame_separation;
      info_q.penalty <= frame_penalty;
    end
  end

  // Drive the SRAM ports from the beat and reread registers
  assign ram0_enable = (out_valid & ~out_bank) | (reread_enable & ~reread_bank);
  assign ram0_write = out_valid & ~out_bank;
  assign ram0_address = {1'b0, ram0_write ? out_index : reread_address};
  assign ram0_write_data = out_data;
  assign ram1_enable = (out_valid & out_bank) | (reread_enable & reread_bank);
  assign ram1_write = out_valid & out_bank;
  assign ram1_address = {1'b0, ram1_write ? out_index : reread_address};
  assign ram1_write_data = out_data;

  // Stream toward the filter and peak finder
  assign beat_valid = out_valid;
  assign beat_index = out_index;
  assign beat_data = out_data;
  assign beat_coef = frame_coef;
  assign pixel_done = done_q;
  assign pixel_info = info_q;

  // Report alignment and status
  assign frame_wait = held;
  assign frame_number = held_frame;
  assign input_frame = frame_id;
  assign input_busy = slot0_valid | slot1_valid | out_valid | held | sof_pass | (beat_count != '0);
  assign pixel_pending = |bank_owned;

endmodule
