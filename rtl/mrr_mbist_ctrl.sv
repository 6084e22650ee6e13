// Memory BIST control

module mrr_mbist_ctrl (
  input  logic        core_clk,
  input  logic        bist_clk,
  input  logic        core_reset_n,
  input  logic        bist_mode,
  input  logic        mbist_start,
  output logic        bist_active,
  output logic        bist_start,
  input  logic [3:0]  part_done,
  input  logic [15:0] part_fail,
  output logic        mbist_done,
  output logic [17:0] mbist_fail,
  output logic        west_enable,
  output logic        west_write,
  output logic [7:0]  west_address,
  output logic [63:0] west_write_data,
  input  logic [63:0] west_read_data,
  output logic        east_enable,
  output logic        east_write,
  output logic [7:0]  east_address,
  output logic [63:0] east_write_data,
  input  logic [63:0] east_read_data
);

  logic       start_past;
  logic       start_rise;
  logic       engine_done;
  logic [1:0] engine_fail;
  logic [4:0] done_all;
  logic [4:0] low_seen;

  // Register the mode and the start for every engine
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      bist_active <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_active <= bist_mode;
      bist_start <= bist_mode & mbist_start;
    end
  end

  // Test both FIFO SRAMs
  mrr_mbist_engine #(
    .FIRST_COUNT        (1),
    .FIRST_ADDRESS_BITS (8),
    .FIRST_DATA_BITS    (64),
    .SECOND_COUNT       (1),
    .SECOND_ADDRESS_BITS(8),
    .SECOND_DATA_BITS   (64)
  ) u_engine (
    .clk              (bist_clk),
    .rst_n            (core_reset_n),
    .mbist_mode       (bist_active),
    .mbist_start      (bist_start),
    .mbist_done       (engine_done),
    .mbist_fail       (engine_fail),
    .first_enable     (west_enable),
    .first_write      (west_write),
    .first_address    (west_address),
    .first_write_data (west_write_data),
    .first_read_data  (west_read_data),
    .second_enable    (east_enable),
    .second_write     (east_write),
    .second_address   (east_address),
    .second_write_data(east_write_data),
    .second_read_data (east_read_data)
  );

  // Gather the five engines
  // Count an engine as finished only once its done has been low since the start. Each engine drops done a different number of cycles after the start.
  assign done_all = {engine_done, part_done};
  assign start_rise = bist_start & ~start_past;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      start_past <= 1'b0;
      low_seen <= 5'd0;
      mbist_done <= 1'b0;
      mbist_fail <= 18'd0;
    end else begin
      start_past <= bist_start;
      if (start_rise) begin
        low_seen <= 5'd0;
      end else begin
        low_seen <= low_seen | ~done_all;
      end
      mbist_done <= ~start_rise & (&(low_seen & done_all));
      mbist_fail <= {engine_fail, part_fail};
    end
  end

endmodule
