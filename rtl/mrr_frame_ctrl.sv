// Frame alignment across partitions

module mrr_frame_ctrl (
  input  logic           core_clk,
  input  logic           core_reset_n,
  input  logic           config_loaded,
  input  logic [3:0]     config_enable,
  input  logic [3:0]     clock_on,
  input  logic [3:0]     frame_wait,
  input  logic [3:0][3:0] frame_number,
  input  logic [3:0]     frame_empty,
  output logic [3:0]     frame_hold,
  output logic [3:0]     frame_stop,
  output logic [3:0]     frame_discard,
  output logic [3:0]     frame_go,
  output logic [3:0]     frame_clear,
  output logic [3:0]     west_en,
  output logic [3:0]     east_en,
  output logic [3:0]     part_enable,
  output logic [3:0]     wake_request
);

  typedef enum logic [2:0] {
    IDLE,
    WAKE,
    SETTLE,
    DRAIN,
    RELEASE
  } align_state_t;

  align_state_t state;
  logic [3:0]   applied;
  logic [3:0]   target;
  logic [3:0]   involved;
  logic [2:0]   settle_count;
  logic [3:0]   discard_pending;
  logic [3:0]   behind;
  logic [3:0]   newest;
  logic [3:0]   discard_set;
  logic         all_awake;
  logic         all_held;
  logic         start;

  // Partition status, registered before the compare
  logic [3:0]      frame_wait_q;
  logic [3:0][3:0] frame_number_q;
  logic [3:0]      frame_empty_q;

  // Register the partition status
  // The compare below takes a full cycle, so the status crosses from the partitions' pins in a cycle of its own.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_wait_q <= 4'd0;
      frame_number_q <= '0;
      frame_empty_q <= 4'hF;
    end else begin
      frame_wait_q <= frame_wait;
      frame_number_q <= frame_number;
      frame_empty_q <= frame_empty;
    end
  end

  // Find the newest held frame, the lowest partition winning a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      behind[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        logic [3:0] ahead;
        ahead = frame_number_q[j] - frame_number_q[i];
        if (target[j] && ahead != 4'd0 && !ahead[3]) begin
          behind[i] = 1'b1;
        end
      end
    end
    newest = 4'd0;
    for (int i = 3; i >= 0; i--) begin
      if (target[i] && !behind[i]) begin
        newest = frame_number_q[i];
      end
    end
    for (int i = 0; i < 4; i++) begin
      discard_set[i] = target[i] && (frame_number_q[i] != newest);
    end
  end

  // Wait for every partition involved to drain and hold its frame start
  assign all_awake = (clock_on & involved) == involved;
  assign all_held = ((frame_empty_q & involved) == involved) && ((frame_wait_q & target) == target) && (discard_pending == 4'd0);

  // Align to every enable set that differs from the one being aligned to
  // Outside an alignment the target is the applied set.
  assign start = config_loaded && (config_enable != target);

  // Wake the partitions involved only around a pulse
  // In between they may sleep, which keeps the block idle when a stream never starts.
  always_comb begin
    wake_request = 4'd0;
    if (state == WAKE || state == RELEASE || (state == DRAIN && all_held)) begin
      wake_request = involved;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      state <= IDLE;
      applied <= 4'd0;
      target <= 4'd0;
      settle_count <= 3'd0;
      discard_pending <= 4'd0;
      involved <= 4'd0;
      frame_hold <= 4'd0;
      frame_stop <= 4'hF;
      frame_discard <= 4'd0;
      frame_go <= 4'd0;
      frame_clear <= 4'd0;
    end else begin
      frame_discard <= 4'd0;
      frame_go <= 4'd0;
      frame_clear <= 4'd0;
      discard_pending <= discard_pending & frame_wait_q;
      // Start an alignment, or start it again when ENABLE changes during one
      // Finishing the older alignment first would wait for a stream that the newer set may have stopped.
      if (start) begin
        target <= config_enable;
        involved <= involved | applied | config_enable;
        frame_hold <= config_enable;
        frame_stop <= ~config_enable;
        state <= WAKE;
      end else begin
        case (state)
          WAKE: begin
            if (all_awake) begin
              frame_clear <= target & ~applied;
              settle_count <= 3'd0;
              state <= SETTLE;
            end
          end
          // Give frame_stop and frame_clear eight cycles to show in frame_empty and frame_wait, which lag them by three registers
          SETTLE: begin
            settle_count <= settle_count + 3'd1;
            if (settle_count == 3'd7) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (all_held && all_awake) begin
              if (discard_set != 4'd0) begin
                frame_discard <= discard_set;
                discard_pending <= discard_set;
              end else begin
                frame_clear <= involved;
                state <= RELEASE;
              end
            end
          end
          RELEASE: begin
            frame_go <= target;
            applied <= target;
            frame_hold <= 4'd0;
            involved <= 4'd0;
            state <= IDLE;
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Tell each partition which neighbors run
  assign part_enable = applied | involved;
  assign west_en = {applied[2:0], 1'b0};
  assign east_en = {1'b0, applied[3:1]};

endmodule
