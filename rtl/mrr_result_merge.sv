// Result stream merge

module mrr_result_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clock_on,
  input  logic [1:0]      fifo_holds,
  input  logic [1:0]      fifo_valid,
  input  logic [1:0][63:0] fifo_data,
  output logic [1:0]      fifo_pop,
  output logic            res_valid,
  output logic [63:0]     res_data,
  input  logic            res_ready,
  output logic            busy
);

  logic        last;
  logic        pick;
  logic        pull;
  logic        take;
  logic [63:0] pulled;
  logic        stage_valid;
  logic [63:0] stage_data;

  // Alternate between the FIFOs while both hold words
  // A FIFO's output valid drops while writes hold off its SRAM reads, so the turn follows the words held and waits
  // for the chosen FIFO's word. Pull only in a cycle whose closing edge reaches this unit, since its clock may be
  // stopped.
  assign pick = (fifo_holds[0] & fifo_holds[1]) ? ~last : fifo_holds[1];
  assign pull = clock_on & ~stage_valid & fifo_valid[pick];
  assign fifo_pop = {pull & pick, pull & ~pick};
  assign pulled = pick ? fifo_data[1] : fifo_data[0];

  // Refill the port register whenever it is free
  // res_ready reaches only these load enables, to keep its path within the port budget.
  assign take = ~res_valid | res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      stage_valid <= 1'b0;
      last <= 1'b0;
    end else begin
      if (take) begin
        res_valid <= stage_valid | pull;
        res_data <= stage_valid ? stage_data : pulled;
      end
      if (take) begin
        stage_valid <= 1'b0;
      end else if (pull) begin
        stage_valid <= 1'b1;
      end
      if (pull) begin
        last <= pick;
      end
    end
  end

  // Park a pulled word while the port is held
  always_ff @(posedge clk) begin
    if (pull && !take) begin
      stage_data <= pulled;
    end
  end

  assign busy = res_valid | stage_valid;

endmodule
