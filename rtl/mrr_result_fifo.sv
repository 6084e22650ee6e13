// Result FIFO for two partitions

module mrr_result_fifo (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            mbist_mode,
  input  logic [1:0]      in_valid,
  input  logic [1:0][63:0] in_data,
  output logic [1:0]      in_ready,
  output logic            out_valid,
  output logic [63:0]     out_data,
  input  logic            out_ready,
  output logic            busy,
  input  logic            bist_enable,
  input  logic            bist_write,
  input  logic [7:0]      bist_address,
  input  logic [63:0]     bist_write_data,
  output logic [63:0]     bist_read_data
);

  logic [1:0]  accept;
  logic        turn;
  logic        turn_next;
  logic        room;

  logic        write_valid;
  logic [63:0] write_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic [8:0]  stored_next;
  logic        ram_write;
  logic        ram_read;
  logic [63:0] read_data;

  logic        read_pending;
  logic        dout_valid;
  logic [63:0] dout_data;
  logic [1:0]  queue_count;
  logic [63:0] queue_head;
  logic [63:0] queue_tail;
  logic [2:0]  in_flight;
  logic        pop;
  logic        pop_queue;
  logic        push;
  logic [1:0]  push_slot;

  // Take one word a cycle, alternating between busy writers
  assign accept = in_valid & in_ready;

  always_comb begin
    turn_next = turn;
    if (in_valid[~turn] && (!in_valid[turn] || accept[turn])) begin
      turn_next = ~turn;
    end
  end

  // Keep room for one more word
  // Reads are left out of the count to keep the merge's pop off this path.
  assign room = ({1'b0, stored} + {9'd0, write_valid} + {9'd0, |accept}) < 10'd256;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      in_ready <= 2'b00;
      write_valid <= 1'b0;
    end else begin
      turn <= turn_next;
      in_ready <= {room & turn_next, room & ~turn_next};
      write_valid <= |accept;
    end
  end

  always_ff @(posedge clk) begin
    if (|accept) begin
      write_data <= accept[1] ? in_data[1] : in_data[0];
    end
  end

  // Write first, read only in a cycle without a write
  assign pop = out_ready & out_valid;
  assign in_flight = {1'b0, queue_count} + {2'd0, dout_valid} + {2'd0, read_pending};
  assign ram_write = write_valid;
  assign ram_read = ~write_valid & (stored != 9'd0) & (in_flight <= (pop ? 3'd2 : 3'd1));
  assign stored_next = stored + {8'd0, ram_write} - {8'd0, ram_read};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, ram_write};
      read_pointer <= read_pointer + {7'd0, ram_read};
      stored <= stored_next;
      read_pending <= ram_read;
      dout_valid <= read_pending;
    end
  end

  mrr_sram_256x64 u_ram (
    .clk            (clk),
    .mbist_mode     (mbist_mode),
    .enable         (ram_write | ram_read),
    .write          (ram_write),
    .address        (ram_write ? write_pointer : read_pointer),
    .write_data     (write_data),
    .read_data      (read_data),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_write_data(bist_write_data)
  );

  assign bist_read_data = read_data;

  // Register the SRAM output every cycle
  always_ff @(posedge clk) begin
    dout_data <= read_data;
  end

  // Queue words the reader has not taken, passing the SRAM word straight on when the queue is empty
  assign out_valid = (queue_count != 2'd0) | dout_valid;
  assign out_data = (queue_count != 2'd0) ? queue_head : dout_data;
  assign pop_queue = pop & (queue_count != 2'd0);
  assign push = dout_valid & ~(pop & (queue_count == 2'd0));
  assign push_slot = queue_count - {1'b0, pop_queue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= push_slot + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (pop_queue && queue_count == 2'd2) begin
      queue_head <= queue_tail;
    end else if (push && push_slot == 2'd0) begin
      queue_head <= dout_data;
    end
    if (push && push_slot == 2'd1) begin
      queue_tail <= dout_data;
    end
  end

  assign busy = (stored != 9'd0) | write_valid | read_pending | out_valid;

endmodule
