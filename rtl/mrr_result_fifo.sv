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
  logic        read_if_pop;
  logic        read_if_hold;
  logic [8:0]  stored_if_read;
  logic [8:0]  stored_if_none;
  logic        load_head_if_pop;
  logic        load_head_if_hold;
  logic        head_from_tail;
  logic        load_tail;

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
  // pop comes from the merge across the die, so each result that it decides is formed for both of its values
  // and pop selects at the end.
  assign pop = out_ready & out_valid;
  assign in_flight = {1'b0, queue_count} + {2'd0, dout_valid} + {2'd0, read_pending};
  assign ram_write = write_valid;
  assign read_if_pop = ~write_valid & (stored != 9'd0) & (in_flight <= 3'd2);
  assign read_if_hold = ~write_valid & (stored != 9'd0) & (in_flight <= 3'd1);
  assign ram_read = pop ? read_if_pop : read_if_hold;
  assign stored_if_none = stored + {8'd0, ram_write};
  assign stored_if_read = stored_if_none - 9'd1;
  assign stored_next = ram_read ? stored_if_read : stored_if_none;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_pending <= 1'b0;
      dout_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, ram_write};
      if (ram_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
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

  // Load the queue registers, with pop selecting at the end
  // A pop with two words queued moves the tail up; otherwise a word pushed into slot 0 or 1 lands there.
  assign head_from_tail = queue_count == 2'd2;
  assign load_head_if_pop = head_from_tail | (dout_valid & (queue_count == 2'd1));
  assign load_head_if_hold = dout_valid & (queue_count == 2'd0);
  assign load_tail = push & (push_slot == 2'd1);

  always_ff @(posedge clk) begin
    if (pop ? load_head_if_pop : load_head_if_hold) begin
      queue_head <= (pop & head_from_tail) ? queue_tail : dout_data;
    end
    if (load_tail) begin
      queue_tail <= dout_data;
    end
  end

  assign busy = (stored != 9'd0) | write_valid | read_pending | out_valid;

endmodule
