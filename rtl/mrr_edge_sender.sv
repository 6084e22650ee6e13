// Edge-list message sender

module mrr_edge_sender (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        clear,

  input  logic        message_valid,
  output logic        message_ready,
  input  logic [12:0] message_tag,
  input  logic [63:0] message_data,

  output logic        out_valid,
  output logic [12:0] out_tag,
  output logic [63:0] out_data,
  input  logic        out_ready,

  output logic        busy
);

  // One message in flight is enough at one list per row
  assign message_ready = ~out_valid;
  assign busy = out_valid;

  // Hold the message until the neighbor takes it, dropping it toward a disabled neighbor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_data <= '0;
    end else if (clear || !enable) begin
      out_valid <= 1'b0;
    end else if (!out_valid) begin
      out_valid <= message_valid;
      if (message_valid) begin
        out_tag <= message_tag;
        out_data <= message_data;
      end
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
