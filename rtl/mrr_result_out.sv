// Result word output buffer

module mrr_result_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [63:0] word_data,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  output logic        busy
);

  logic spare_valid;
  logic [63:0] spare_data;
  logic push;
  logic output_free;

  assign push = word_valid & ~spare_valid;
  assign output_free = ~res_valid | res_ready;
  assign word_ready = ~spare_valid;
  assign busy = res_valid | spare_valid;

  // Refill the output register, then the spare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= spare_valid | push;
      if (spare_valid) begin
        res_data <= spare_data;
      end else if (push) begin
        res_data <= word_data;
      end
      spare_valid <= spare_valid & push;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  // Park a word behind a stalled output
  always_ff @(posedge clk) begin
    if (push && !output_free) begin
      spare_data <= word_data;
    end
  end

endmodule
