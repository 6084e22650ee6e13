// Spatial consistency stage

module mrr_consistency
  import mrr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic                                  pixel_valid,
  output logic                                  pixel_ready,
  input  logic [FRAME_BITS-1:0]                 pixel_frame,
  input  logic [ROW_BITS-1:0]                   pixel_row,
  input  logic [COLUMN_BITS-1:0]                pixel_column,
  input  logic                                  pixel_first,
  input  logic [COUNT_BITS-1:0]                 pixel_count,
  input  logic [CANDIDATES*CLASS_BITS-1:0]      pixel_class,
  input  logic [CANDIDATES*RANGE_BITS-1:0]      pixel_range,
  input  logic [CANDIDATES*AMPLITUDE_BITS-1:0]  pixel_amplitude,
  input  logic [CANDIDATES*WIDTH_BITS-1:0]      pixel_width,
  input  logic [AGREE_TOL_BITS-1:0]             pixel_agree_tol,
  input  logic [BONUS_BITS-1:0]                 pixel_bonus,
  input  logic [SEPARATION_BITS-1:0]            pixel_separation,
  input  logic [PENALTY_BITS-1:0]               pixel_penalty,

  input  logic [1:0]                            part_id,
  input  logic                                  west_en,
  input  logic                                  east_en,
  input  logic                                  frame_stop,
  input  logic                                  frame_held,
  input  logic                                  frame_clear,
  input  logic                                  upstream_idle,
  input  logic                                  pixels_idle,
  input  logic                                  input_known,
  input  logic [FRAME_BITS-1:0]                 input_frame,
  output logic                                  closed,

  output logic                                  list0_enable,
  output logic                                  list1_enable,
  output logic                                  list_write,
  output logic [COLUMN_BITS-1:0]                list_address,
  output logic [63:0]                           list_write_data,
  input  logic [63:0]                           list0_read_data,
  input  logic [63:0]                           list1_read_data,

  output logic                                  frame_known,
  output logic [FRAME_BITS-1:0]                 frame_current,
  output logic                                  frame_start,
  output logic [FRAME_BITS-1:0]                 need_frame,
  output logic [ROW_BITS-1:0]                   need_row,
  input  logic                                  west_present,
  input  logic [63:0]                           west_list,
  output logic                                  west_take,
  input  logic                                  east_present,
  input  logic [63:0]                           east_list,
  output logic                                  east_take,

  output logic                                  west_message_valid,
  input  logic                                  west_message_ready,
  output logic                                  east_message_valid,
  input  logic                                  east_message_ready,
  output logic [12:0]                           message_tag,
  output logic [63:0]                           message_data,

  output logic                                  word_valid,
  input  logic                                  word_ready,
  output logic [63:0]                           word_data,

  output logic                                  busy
);

  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = '1;
  localparam logic [4:0] LAST_STEP = 5'd19;

  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    SWEEP,
    PICK,
    EMIT,
    WRITE
  } state_t;

  state_t state;
  logic [4:0] step;
  logic [1:0] index;

  // Pixel record
  logic [FRAME_BITS-1:0] frame;
  logic [ROW_BITS-1:0] row;
  logic [COLUMN_BITS-1:0] column;
  logic [COUNT_BITS-1:0] count;
  logic [CLASS_BITS-1:0] class_of [CANDIDATES];
  logic [RANGE_BITS-1:0] range_of [CANDIDATES];
  logic [AMPLITUDE_BITS-1:0] amplitude_of [CANDIDATES];
  logic [WIDTH_BITS-1:0] width_of [CANDIDATES];
  logic [AGREE_TOL_BITS-1:0] agree_tol;
  logic [BONUS_BITS-1:0] bonus;
  logic [SEPARATION_BITS-1:0] separation;
  logic [PENALTY_BITS-1:0] penalty;
  logic new_frame;

  // Previous pixel
  logic previous_valid;
  logic [FRAME_BITS-1:0] previous_frame;
  logic [ROW_BITS-1:0] previous_row;
  logic [COLUMN_BITS-1:0] previous_column;
  logic [63:0] left_list;

  // Neighbor lists and scores
  logic [63:0] list0_captured;
  logic [63:0] list1_captured;
  logic [3:0] used;
  logic [15:0] entry;
  logic [3:0] match;
  logic [5:0] close;
  logic [8:0] total [CANDIDATES];
  logic [8:0] penalized [CANDIDATES];

  // Picks
  logic [3:0] picked;
  logic [1:0] pick_candidate [CANDIDATES];
  logic [8:0] pick_score [CANDIDATES];
  logic [63:0] resolved;

  logic stop_sent;
  logic stopped;
  logic stop_held;
  logic stop_active;
  logic stop_pending;
  logic stop_due;
  logic closing_sent;
  logic hold_pending;
  logic close_due;
  logic closing;
  logic advance_pending;
  logic advance_due;
  logic advance_start;
  logic accept;
  logic start_done;
  logic lists_ready;
  logic need_west;
  logic need_east;
  logic hand_west;
  logic hand_east;
  logic write_done;
  logic send_west;
  logic send_east;
  logic send_go;
  logic [FRAME_BITS-1:0] end_frame;

  logic [1:0] sweep_list;
  logic [1:0] sweep_entry;
  logic [63:0] above_list;
  logic [63:0] source_list;
  logic [15:0] source_entry;
  logic [RANGE_BITS-1:0] close_range;
  logic [7:0] limit;
  logic [3:0] near;

  logic [3:0] present;
  logic [3:0] available;
  logic [3:0] crowded;
  logic [8:0] effective [CANDIDATES];
  logic [3:0] winner;
  logic [1:0] winner_index;
  logic [8:0] winner_score;
  logic last_pick;
  logic last_word;
  logic [1:0] word_candidate;

  // Return whether two ranges lie within a limit of each other
  // For a negative difference the inverted bits are one less than the magnitude, so that side compares strictly.
  function automatic logic ranges_near(input logic [RANGE_BITS-1:0] first, input logic [RANGE_BITS-1:0] second,
                                  input logic [7:0] bound);
    logic [RANGE_BITS:0] difference;
    logic [RANGE_BITS-1:0] magnitude;
    difference = {1'b0, first} - {1'b0, second};
    magnitude = difference[RANGE_BITS] ? ~difference[RANGE_BITS-1:0] : difference[RANGE_BITS-1:0];
    if (magnitude[RANGE_BITS-1:8] != '0) begin
      return 1'b0;
    end
    if (difference[RANGE_BITS]) begin
      return magnitude[7:0] < bound;
    end
    return magnitude[7:0] <= bound;
  endfunction

  // Gate the pixel handshake
  // A stop is due once the input has started a frame, even if no pixel of it has arrived here yet.
  assign stop_pending = stop_active & input_known & ~stop_sent;
  assign stop_due = stop_pending & upstream_idle & ~pixel_valid;
  assign pixel_ready = (state == IDLE) & ~close_due;
  assign accept = pixel_valid & pixel_ready;
  assign busy = (state != IDLE) | stop_pending | hold_pending | advance_pending;
  assign stopped = stop_active & stop_sent;

  // Close the exchange behind a start beat that the alignment holds
  // No pixel starts before the alignment clears the slots, so the neighbors must not wait for a list of the old
  // frame, nor for one of a frame that they have run ahead into.
  assign hold_pending = frame_held & input_known & ~closing_sent;
  assign close_due = (stop_pending | hold_pending) & upstream_idle & ~pixel_valid;
  assign closed = stopped | closing_sent;
  assign closing = (state == IDLE) & close_due;

  // Follow the input into a frame that has brought no pixel here
  // With no complete pixel left upstream, no list of an older frame can follow, so the end message of the frame before
  // the input's goes out at once. Frames that restart within their first pixel would otherwise send none, and the
  // neighbors' drift bound would stop them.
  assign advance_pending = input_known & ~stop_active & ~frame_held & ~closed
                         & (~frame_known | (input_frame != frame_current));
  assign advance_due = advance_pending & pixels_idle & ~pixel_valid & ~frame_clear;

  // Hold a stop of a started frame until the alignment clears the slots
  // An ENABLE change can take frame_stop away again before the alignment ends. The frame is lost all the same, so the
  // end message must still go out and the neighbors' lists of that frame must still be dropped, or they fill both slots,
  // which no pixel of this partition consumes, and block their senders (DR-23).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_held <= 1'b0;
    end else if (frame_clear) begin
      stop_held <= 1'b0;
    end else if (frame_stop && input_known) begin
      stop_held <= 1'b1;
    end
  end
  assign stop_active = frame_stop | stop_held;

  assign need_west = (column == '0) & used[1];
  assign need_east = (column == LAST_COLUMN) & used[3];
  assign lists_ready = (~need_west | west_present) & (~need_east | east_present);
  assign hand_west = (column == '0) & west_en;
  assign hand_east = (column == LAST_COLUMN) & east_en;

  // Route end messages and edge lists to the senders
  always_comb begin
    send_west = 1'b0;
    send_east = 1'b0;
    end_frame = frame_current;
    case (state)
      IDLE: begin
        send_west = (close_due | advance_due) & west_en;
        send_east = (close_due | advance_due) & east_en;
        end_frame = close_due ? input_frame : input_frame - 1'b1;
      end
      START: begin
        send_west = new_frame & west_en;
        send_east = new_frame & east_en;
        end_frame = frame_current - 1'b1;
      end
      WRITE: begin
        send_west = hand_west;
        send_east = hand_east;
      end
      default: begin
      end
    endcase
  end

  assign send_go = (~send_west | west_message_ready) & (~send_east | east_message_ready);
  assign west_message_valid = send_west & send_go;
  assign east_message_valid = send_east & send_go;
  // Mark the closing end message with row field 1
  assign message_tag = (state == WRITE) ? {1'b0, frame, row} : {1'b1, end_frame, 7'd0, closing};
  assign message_data = (state == WRITE) ? resolved : '0;

  assign start_done = send_go;
  assign write_done = send_go;
  assign frame_start = ((state == START) & new_frame & send_go) | advance_start;

  // Free the receivers' old slots in the cycle after a move to the input's frame
  // The move writes frame_current at the same edge, and the receivers judge their slots against it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_start <= 1'b0;
    end else begin
      advance_start <= (state == IDLE) & advance_due & send_go;
    end
  end

  // Sequence one pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      index <= '0;
      frame_known <= 1'b0;
      frame_current <= '0;
      stop_sent <= 1'b0;
      closing_sent <= 1'b0;
    end else begin
      if (!stop_active) begin
        stop_sent <= 1'b0;
      end else if (state == IDLE && stop_due && send_go) begin
        stop_sent <= 1'b1;
      end

      if (frame_clear) begin
        closing_sent <= 1'b0;
      end else if (state == IDLE && close_due && send_go) begin
        closing_sent <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= START;
            if (pixel_first || !frame_known || pixel_frame != frame_current) begin
              frame_known <= 1'b1;
              frame_current <= pixel_frame;
            end
          end else if (advance_due && send_go) begin
            frame_known <= 1'b1;
            frame_current <= input_frame;
          end
        end
        START: begin
          if (start_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (lists_ready) begin
            state <= SWEEP;
            step <= '0;
          end
        end
        SWEEP: begin
          step <= step + 5'd1;
          if (step == LAST_STEP) begin
            index <= '0;
            if (count == '0) begin
              state <= EMIT;
            end else begin
              state <= PICK;
            end
          end
        end
        PICK: begin
          index <= index + 2'd1;
          if (last_pick) begin
            index <= '0;
            state <= EMIT;
          end
        end
        EMIT: begin
          if (word_ready) begin
            index <= index + 2'd1;
            if (last_word) begin
              state <= WRITE;
            end
          end
        end
        WRITE: begin
          if (write_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (frame_clear) begin
        frame_known <= 1'b0;
      end
    end
  end

  // Latch the pixel record
  always_ff @(posedge clk) begin
    if (accept) begin
      frame <= pixel_frame;
      row <= pixel_row;
      column <= pixel_column;
      count <= pixel_count;
      agree_tol <= pixel_agree_tol;
      bonus <= pixel_bonus;
      separation <= pixel_separation;
      penalty <= pixel_penalty;
      new_frame <= pixel_first | ~frame_known | (pixel_frame != frame_current);
      need_frame <= pixel_frame;
      need_row <= pixel_row - 1'b1;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        class_of[candidate] <= pixel_class[candidate*CLASS_BITS +: CLASS_BITS];
        range_of[candidate] <= pixel_range[candidate*RANGE_BITS +: RANGE_BITS];
        amplitude_of[candidate] <= pixel_amplitude[candidate*AMPLITUDE_BITS +: AMPLITUDE_BITS];
        width_of[candidate] <= pixel_width[candidate*WIDTH_BITS +: WIDTH_BITS];
      end
    end
  end

  // Decide which neighbor lists exist
  always_ff @(posedge clk) begin
    if (state == START) begin
      used[0] <= (column != '0) & previous_valid & (previous_frame == frame) & (previous_row == row)
          & (previous_column == column - 1'b1);
      used[1] <= (row != '0) & ((column != '0) | west_en);
      used[2] <= (row != '0);
      used[3] <= (row != '0) & ((column != LAST_COLUMN) | east_en);
    end
  end

  // Remember the previous resolved list
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (frame_clear) begin
      previous_valid <= 1'b0;
    end else if (state == WRITE) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE) begin
      previous_frame <= frame;
      previous_row <= row;
      previous_column <= column;
      left_list <= resolved;
    end
  end

  // Read the row above, and write this pixel's list
  // Reads are issued at steps 2, 6 and 10 so that each list sits in its capture register for its four sweep steps.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list0_enable <= 1'b0;
      list1_enable <= 1'b0;
      list_write <= 1'b0;
      list_address <= '0;
    end else begin
      list0_enable <= 1'b0;
      list1_enable <= 1'b0;
      list_write <= 1'b0;
      if (state == SWEEP && step == 5'd1 && used[1] && column != '0) begin
        list0_enable <= row[0];
        list1_enable <= ~row[0];
        list_address <= column - 1'b1;
      end
      if (state == SWEEP && step == 5'd5 && used[2]) begin
        list0_enable <= row[0];
        list1_enable <= ~row[0];
        list_address <= column;
      end
      if (state == SWEEP && step == 5'd9 && used[3] && column != LAST_COLUMN) begin
        list0_enable <= row[0];
        list1_enable <= ~row[0];
        list_address <= column + 1'b1;
      end
      if (state == EMIT && word_ready && last_word) begin
        list0_enable <= ~row[0];
        list1_enable <= row[0];
        list_write <= 1'b1;
        list_address <= column;
      end
    end
  end

  assign list_write_data = resolved;

  // Capture the SRAM outputs
  always_ff @(posedge clk) begin
    list0_captured <= list0_read_data;
    list1_captured <= list1_read_data;
  end

  assign west_take = (state == SWEEP) & (step == 5'd7) & need_west;
  assign east_take = (state == SWEEP) & (step == 5'd15) & need_east;

  // Select one neighbor entry per step
  assign sweep_list = step[3:2];
  assign sweep_entry = step[1:0];
  assign above_list = row[0] ? list0_captured : list1_captured;

  always_comb begin
    case (sweep_list)
      2'd0: source_list = left_list;
      2'd1: source_list = (column == '0) ? west_list : above_list;
      2'd2: source_list = above_list;
      default: source_list = (column == LAST_COLUMN) ? east_list : above_list;
    endcase
  end

  assign source_entry = used[sweep_list] ? source_list[16*sweep_entry +: 16] : '0;
  assign close_range = range_of[step[1:0] + 2'd1];

  // Feed neighbor entries, then candidate ranges for the close matrix
  always_ff @(posedge clk) begin
    if (state == SWEEP && step < 5'd16) begin
      entry <= source_entry;
    end else if (state == SWEEP && step < 5'd19) begin
      entry <= {3'b100, close_range};
    end else begin
      entry <= '0;
    end
  end

  // Compare the entry against every candidate
  assign limit = (step > 5'd16) ? separation : agree_tol;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_near
    assign near[candidate] = ranges_near(entry[RANGE_BITS-1:0], range_of[candidate], limit);
  end

  always_ff @(posedge clk) begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      match[candidate] <= (state == SWEEP) & (step != '0) & (step < 5'd17) & entry[15]
          & (entry[14:13] == class_of[candidate]) & near[candidate];
    end
    if (state == SWEEP && step == 5'd17) begin
      close[0] <= near[0];
    end
    if (state == SWEEP && step == 5'd18) begin
      close[1] <= near[0];
      close[2] <= near[1];
    end
    if (state == SWEEP && step == 5'd19) begin
      close[3] <= near[0];
      close[4] <= near[1];
      close[5] <= near[2];
    end
  end

  // Accumulate scores and their penalized values
  always_ff @(posedge clk) begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (state == START) begin
        total[candidate] <= {1'b0, amplitude_of[candidate][AMPLITUDE_BITS-1:4]};
      end else if (state == SWEEP && match[candidate]) begin
        total[candidate] <= total[candidate] + {5'd0, bonus};
      end
      penalized[candidate] <= (total[candidate] > {1'b0, penalty}) ? total[candidate] - {1'b0, penalty} : '0;
    end
  end

  // Score the remaining candidates against the picks so far
  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_present
    assign present[candidate] = count > candidate;
  end

  assign available = present & ~picked;
  assign crowded[0] = (picked[1] & close[0]) | (picked[2] & close[1]) | (picked[3] & close[3]);
  assign crowded[1] = (picked[0] & close[0]) | (picked[2] & close[2]) | (picked[3] & close[4]);
  assign crowded[2] = (picked[0] & close[1]) | (picked[1] & close[2]) | (picked[3] & close[5]);
  assign crowded[3] = (picked[0] & close[3]) | (picked[1] & close[4]) | (picked[2] & close[5]);

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_effective
    assign effective[candidate] = crowded[candidate] ? penalized[candidate] : total[candidate];
  end

  // Take the highest score, a tie going to the lower candidate
  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      winner[candidate] = available[candidate];
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < candidate) begin
          winner[candidate] = winner[candidate] & ~(available[other] & (effective[other] >= effective[candidate]));
        end
        if (other > candidate) begin
          winner[candidate] = winner[candidate] & ~(available[other] & (effective[other] > effective[candidate]));
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    winner_score = '0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      if (winner[candidate]) begin
        winner_index = 2'(candidate);
      end
      winner_score = winner_score | ({9{winner[candidate]}} & effective[candidate]);
    end
  end

  assign last_pick = (index == 2'(count - 1'b1));

  // Record each pick
  // Write the list entry with constant slices, since Yosys misplaces a
  // part-select write whose offset is a product of a signal.
  always_ff @(posedge clk) begin
    if (state == START) begin
      picked <= '0;
      resolved <= '0;
    end else if (state == PICK) begin
      picked <= picked | winner;
      pick_candidate[index] <= winner_index;
      pick_score[index] <= winner_score;
      for (int entry_index = 0; entry_index < CANDIDATES; entry_index++) begin
        if (index == 2'(entry_index)) begin
          resolved[16*entry_index +: 16] <= {1'b1, class_of[winner_index], range_of[winner_index]};
        end
      end
    end
  end

  // Format result words
  assign last_word = (count == '0) | (index == 2'(count - 1'b1));
  assign word_candidate = pick_candidate[index];
  assign word_valid = (state == EMIT);

  always_comb begin
    word_data = {part_id, row, column, 48'd0};
    if (count != '0) begin
      word_data[47:46] = index;
      word_data[45:43] = count;
      word_data[42:41] = class_of[word_candidate];
      word_data[40:28] = range_of[word_candidate];
      word_data[27:16] = amplitude_of[word_candidate];
      word_data[15:9] = width_of[word_candidate];
      word_data[8:0] = pick_score[index];
    end
  end

endmodule
