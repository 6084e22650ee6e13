// Edge-list message receiver

module mrr_edge_receiver (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [12:0] in_tag,
  input  logic [63:0] in_data,
  output logic        in_ready,

  input  logic        ready_allow,
  input  logic        clear,
  input  logic        drop,

  input  logic        frame_known,
  input  logic [3:0]  frame_current,
  input  logic        frame_start,

  input  logic [3:0]  need_frame,
  input  logic [7:0]  need_row,
  output logic        list_present,
  output logic [63:0] list_data,
  input  logic        list_take,

  output logic        end_valid,
  output logic [3:0]  end_frame,
  output logic        end_closed,

  output logic        input_valid
);

  // Port registers
  logic message_valid;
  logic [12:0] message_tag;
  logic [63:0] message_data;

  logic [1:0] slot_valid;
  logic [3:0] slot_frame [2];
  logic [7:0] slot_row [2];
  logic [63:0] slot_data [2];

  logic accept;
  logic is_end;
  logic is_closing;
  logic [3:0] tag_frame;
  logic [3:0] behind;
  logic stale;
  logic [1:0] store;
  logic [1:0] match;
  logic [3:0] end_margin;
  logic [1:0] keep;
  logic [1:0] take;
  logic [1:0] release_slot;
  logic [1:0] valid_next;

  assign accept = in_valid & in_ready;

  // Capture every message at the port
  // Ready stays low for the cycle after an accept, so a message waits in the port register for exactly one cycle and always finds a free slot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else begin
      message_valid <= accept & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    message_tag <= in_tag;
    message_data <= in_data;
  end

  // Decode the registered message
  assign is_end = message_tag[12];
  assign is_closing = is_end & message_tag[0];
  assign tag_frame = message_tag[11:8];

  // Drop lists of frames 1 to 7 behind the current one
  assign behind = frame_current - tag_frame;
  assign stale = frame_known & (behind != 4'd0) & (behind < 4'd8);

  // Store a list in the first free slot
  assign store[0] = message_valid & ~drop & ~is_end & ~stale & ~slot_valid[0];
  assign store[1] = message_valid & ~drop & ~is_end & ~stale & slot_valid[0];

  // Look up the list the consistency stage needs
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic [3:0] ahead;

    assign match[slot] = slot_valid[slot] & (slot_frame[slot] == need_frame) & (slot_row[slot] == need_row);

    // Keep lists of the new frame and of up to 7 frames after it, free the rest
    // Lists of a neighbor that runs ahead must survive, or the next frame waits forever.
    assign ahead = slot_frame[slot] - frame_current;
    assign keep[slot] = ahead < 4'd8;

    assign release_slot[slot] = clear | take[slot] | (frame_start & ~keep[slot]);
    assign valid_next[slot] = ~clear & ((slot_valid[slot] & ~release_slot[slot]) | store[slot]);
  end

  // Free only one slot per take
  assign take[0] = list_take & match[0];
  assign take[1] = list_take & match[1] & ~match[0];

  // Use an empty list for a frame that the latest end message covers, and for every frame after a closing one
  assign end_margin = end_frame - need_frame;
  assign list_present = (|match) | (end_valid & (end_margin < 4'd8)) | end_closed;
  assign list_data = match[0] ? slot_data[0] : (match[1] ? slot_data[1] : '0);

  // Update the slots and the latest end message
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      end_valid <= 1'b0;
      end_frame <= '0;
      end_closed <= 1'b0;
      in_ready <= 1'b0;
      input_valid <= 1'b0;
    end else begin
      slot_valid <= valid_next;
      // Once the partition has sent its closing end message, take every message and file none, because a
      // neighbor that still runs its frame keeps sending to it until the alignment clears the slots.
      in_ready <= ready_allow & ~accept & (drop | ~(&valid_next));
      input_valid <= in_valid;
      if (clear) begin
        end_valid <= 1'b0;
        end_closed <= 1'b0;
      end else if (message_valid && is_end && !drop) begin
        end_valid <= 1'b1;
        end_frame <= tag_frame;
        end_closed <= end_closed | is_closing;
      end
    end
  end

  // Move list payloads from the port register into a slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_store
    always_ff @(posedge clk) begin
      if (store[slot]) begin
        slot_frame[slot] <= tag_frame;
        slot_row[slot] <= message_tag[7:0];
        slot_data[slot] <= message_data;
      end
    end
  end

endmodule
