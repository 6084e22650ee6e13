// Power states and clock enables

module mrr_power_ctrl (
  input  logic       core_clk,
  input  logic       core_reset_n,
  input  logic       gate_test_enable,
  input  logic       bist_mode,
  input  logic       bist_active,
  input  logic [3:0] hist_valid,
  input  logic [3:0] edge_valid,
  input  logic [3:0] part_idle,
  input  logic [3:0] part_enable,
  input  logic [3:0] wake_request,
  input  logic       fifo_west_busy,
  input  logic       fifo_east_busy,
  input  logic       fifo_west_valid,
  input  logic       fifo_east_valid,
  input  logic       merge_busy,
  output logic [3:0] pwr_run,
  output logic [3:0] pwr_clk_en,
  output logic       merge_clock_on,
  output logic       fifo_west_clk,
  output logic       fifo_east_clk,
  output logic       merge_clk,
  output logic       bist_clk
);

  typedef enum logic [1:0] {
    OFF = 2'd0,
    SLEEP = 2'd1,
    WAKE = 2'd2,
    RUN = 2'd3
  } power_state_t;

  logic [3:0] writer_active;
  logic       fifo_west_enable;
  logic       fifo_east_enable;
  logic       merge_enable;
  logic       bist_enable;

  for (genvar p = 0; p < 4; p++) begin : g_part
    power_state_t state;
    power_state_t state_next;
    logic [1:0]   wake_count;
    logic         hist_pending;
    logic         allowed;
    logic         request;
    logic         go_run;
    logic         run;
    logic         clock_enable;

    // Collect the reasons to run
    assign allowed = part_enable[p] | bist_mode;
    assign request = hist_pending | edge_valid[p] | wake_request[p] | bist_mode;
    assign go_run = allowed & (request | ~part_idle[p]);

    // Step the partition state
    // Hold WAKE for three cycles before the clock stops. The partition registers pwr_run and needs two edges to drop its readys.
    always_comb begin
      state_next = state;
      case (state)
        OFF: begin
          if (allowed) begin
            state_next = WAKE;
          end
        end
        SLEEP: begin
          if (!allowed) begin
            state_next = OFF;
          end else if (request) begin
            state_next = WAKE;
          end
        end
        WAKE: begin
          if (wake_count != 2'd0 && go_run) begin
            state_next = RUN;
          end else if (wake_count == 2'd2) begin
            state_next = allowed ? SLEEP : OFF;
          end
        end
        default: begin
          if (!allowed || (part_idle[p] && !bist_mode)) begin
            state_next = WAKE;
          end
        end
      endcase
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        state <= OFF;
        wake_count <= 2'd0;
        hist_pending <= 1'b0;
        run <= 1'b0;
        clock_enable <= 1'b1;
      end else begin
        state <= state_next;
        if (state != WAKE || state_next != WAKE) begin
          wake_count <= 2'd0;
        end else if (wake_count != 2'd2) begin
          wake_count <= wake_count + 2'd1;
        end
        hist_pending <= hist_valid[p];
        run <= (state_next == RUN);
        clock_enable <= (state_next == WAKE) || (state_next == RUN);
      end
    end

    // Drive the partition pins from flops beside its clock pin
    // The clock enable resets to 1 for the same reason as the top's gates.
    assign pwr_run[p] = run;
    assign pwr_clk_en[p] = clock_enable;
    assign writer_active[p] = clock_enable & ~part_idle[p];
  end

  // Enable the top's own clocks while they have work
  // Every gate is open during a core reset, so that gated registers and SRAMs
  // see clock edges while the reset is applied.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      fifo_west_enable <= 1'b1;
      fifo_east_enable <= 1'b1;
      merge_enable <= 1'b1;
      bist_enable <= 1'b1;
    end else begin
      fifo_west_enable <= bist_mode | fifo_west_busy | writer_active[0] | writer_active[1];
      fifo_east_enable <= bist_mode | fifo_east_busy | writer_active[2] | writer_active[3];
      merge_enable <= bist_mode | merge_busy | fifo_west_valid | fifo_east_valid;
      bist_enable <= bist_mode | bist_active;
    end
  end

  assign merge_clock_on = merge_enable;

  mrr_clock_gate u_fifo_west_gate (
    .clk        (core_clk),
    .enable     (fifo_west_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (fifo_west_clk)
  );

  mrr_clock_gate u_fifo_east_gate (
    .clk        (core_clk),
    .enable     (fifo_east_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (fifo_east_clk)
  );

  mrr_clock_gate u_merge_gate (
    .clk        (core_clk),
    .enable     (merge_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (merge_clk)
  );

  mrr_clock_gate u_bist_gate (
    .clk        (core_clk),
    .enable     (bist_enable),
    .test_enable(gate_test_enable),
    .gated_clk  (bist_clk)
  );

  // Check the clock rules
  logic       bist_past;
  logic [3:0] clock_past;
  logic [3:0] run_past1;
  logic [3:0] run_past2;
  logic [3:0] run_past3;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_past <= 1'b0;
      clock_past <= '1;
      run_past1 <= '0;
      run_past2 <= '0;
      run_past3 <= '0;
    end else begin
      bist_past <= bist_mode;
      clock_past <= pwr_clk_en;
      run_past1 <= pwr_run;
      run_past2 <= run_past1;
      run_past3 <= run_past2;
      if (bist_past) begin
        clocks_on_in_bist: assert ((&pwr_clk_en) && fifo_west_enable && fifo_east_enable && merge_enable && bist_enable);
      end
      for (int p = 0; p < 4; p++) begin
        if (clock_past[p] && !pwr_clk_en[p]) begin
          assert (!pwr_run[p] && !run_past1[p] && !run_past2[p] && !run_past3[p]);
        end
      end
    end
  end

endmodule
