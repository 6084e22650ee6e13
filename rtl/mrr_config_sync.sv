// Configuration transfer to the core

module mrr_config_sync #(
  parameter int WIDTH = 104,
  parameter logic [WIDTH-1:0] RESET_SET = '0
) (
  input  logic             apb_pclk,
  input  logic             apb_reset_n,
  input  logic [WIDTH-1:0] staging,
  input  logic             commit,
  output logic             commit_busy,
  input  logic             core_clk,
  input  logic             core_reset_n,
  output logic [WIDTH-1:0] shadow,
  output logic             loaded
);

  logic             request;
  logic             commit_held;
  logic             commit_flight;
  logic             committed;
  logic             take_staging;
  logic             start;
  logic [WIDTH-1:0] transfer;
  logic             ack_seen;
  logic             reload_seen;

  logic             request_seen;
  logic             ack;
  logic             capture;
  logic             reload_needed;

  // Bring the core's answers into the APB domain
  // Leave the acknowledge synchronizer without reset. After an APB reset it must still show a capture that the reset cut short.
  mrr_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (apb_pclk),
    .rst_n(1'b1),
    .d    (ack),
    .q    (ack_seen)
  );

  mrr_sync #(
    .WIDTH(1)
  ) u_reload_sync (
    .clk  (apb_pclk),
    .rst_n(apb_reset_n),
    .d    (reload_needed),
    .q    (reload_seen)
  );

  // Start a transfer once both halves of the handshake are at rest
  assign take_staging = commit_held | commit;
  assign start = ~request & ~ack_seen & (take_staging | reload_seen);
  assign commit_busy = commit_held | (commit_flight & (request | ack_seen));

  always_ff @(posedge apb_pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      commit_held <= 1'b0;
      commit_flight <= 1'b0;
      committed <= 1'b0;
    end else begin
      commit_held <= take_staging & ~start;
      committed <= committed | commit;
      if (start) begin
        commit_flight <= take_staging;
        request <= 1'b1;
      end else if (ack_seen) begin
        request <= 1'b0;
      end
    end
  end

  // Load the transfer register at the start only
  // No reset: the core may still be taking this set while the APB side is in reset.
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      if (take_staging) begin
        transfer <= staging;
      end else if (!committed) begin
        transfer <= RESET_SET;
      end
    end
  end

  // Follow the request in the core domain
  // Leave the request synchronizer and the acknowledge without reset. A core reset must not drop the acknowledge while the APB side still holds the request.
  mrr_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (request),
    .q    (request_seen)
  );

  always_ff @(posedge core_clk) begin
    ack <= request_seen;
  end

  assign capture = request_seen & ~ack;

  // Capture the whole set in one cycle
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      shadow <= RESET_SET;
      reload_needed <= 1'b1;
    end else if (capture) begin
      shadow <= transfer;
      reload_needed <= 1'b0;
    end
  end

  assign loaded = ~reload_needed;

  // Check that the transfer register holds during a handshake
  logic             busy_past;
  logic [WIDTH-1:0] transfer_past;

  always_ff @(posedge apb_pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      busy_past <= 1'b0;
    end else begin
      busy_past <= request | ack_seen;
    end
  end

  always_ff @(posedge apb_pclk) begin
    transfer_past <= transfer;
    if (apb_reset_n && busy_past) begin
      transfer_stable: assert (transfer == transfer_past);
    end
  end

  // Check that the shadow changes on a capture only
  logic             capture_past;
  logic [WIDTH-1:0] shadow_past;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      capture_past <= 1'b0;
      shadow_past <= RESET_SET;
    end else begin
      capture_past <= capture;
      shadow_past <= shadow;
      if (!capture_past) begin
        shadow_on_capture: assert (shadow == shadow_past);
      end
    end
  end

endmodule
