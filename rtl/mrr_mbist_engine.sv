// March C- memory test engine

module mrr_mbist_engine #(
  parameter int FIRST_COUNT = 2,
  parameter int FIRST_ADDRESS_BITS = 8,
  parameter int FIRST_DATA_BITS = 48,
  parameter int SECOND_COUNT = 2,
  parameter int SECOND_ADDRESS_BITS = 6,
  parameter int SECOND_DATA_BITS = 64
) (
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic                                      mbist_mode,
  input  logic                                      mbist_start,
  output logic                                      mbist_done,
  output logic [FIRST_COUNT+SECOND_COUNT-1:0]       mbist_fail,

  output logic                                      first_enable,
  output logic                                      first_write,
  output logic [FIRST_ADDRESS_BITS-1:0]             first_address,
  output logic [FIRST_DATA_BITS-1:0]                first_write_data,
  input  logic [FIRST_COUNT*FIRST_DATA_BITS-1:0]    first_read_data,

  output logic                                      second_enable,
  output logic                                      second_write,
  output logic [SECOND_ADDRESS_BITS-1:0]            second_address,
  output logic [SECOND_DATA_BITS-1:0]               second_write_data,
  input  logic [SECOND_COUNT*SECOND_DATA_BITS-1:0]  second_read_data
);

  localparam int ADDRESS_BITS = (FIRST_ADDRESS_BITS > SECOND_ADDRESS_BITS) ? FIRST_ADDRESS_BITS : SECOND_ADDRESS_BITS;
  localparam int SRAMS = FIRST_COUNT + SECOND_COUNT;
  localparam logic [ADDRESS_BITS-1:0] LAST_ADDRESS = '1;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [ADDRESS_BITS-1:0] FIRST_BEYOND = ADDRESS_BITS'(~((1 << FIRST_ADDRESS_BITS) - 1));
  localparam logic [ADDRESS_BITS-1:0] SECOND_BEYOND = ADDRESS_BITS'(~((1 << SECOND_ADDRESS_BITS) - 1));

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } state_t;

  state_t state;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic operation;
  logic [ADDRESS_BITS-1:0] address;

  logic start_previous;
  logic start_edge;

  logic element_down;
  logic element_pairs;
  logic read_value;
  logic operation_write;
  logic operation_value;
  logic last_address;
  logic last_operation;
  logic first_in_range;
  logic second_in_range;

  logic access_first;
  logic access_second;
  logic access_write;
  logic access_value;
  logic [ADDRESS_BITS-1:0] access_address;

  logic [1:0] check_first;
  logic [1:0] check_second;
  logic [1:0] expected;

  logic [FIRST_COUNT*FIRST_DATA_BITS-1:0] first_captured;
  logic [SECOND_COUNT*SECOND_DATA_BITS-1:0] second_captured;
  logic [SRAMS-1:0] mismatch;

  // Detect the start edge
  assign start_edge = mbist_start & ~start_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_previous <= 1'b0;
    end else begin
      start_previous <= mbist_start;
    end
  end

  // Decode the march element
  // Elements 0 to 5 are: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_pairs = (element != 3'd0) & (element != LAST_ELEMENT);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign operation_write = (element == 3'd0) | operation;
  assign operation_value = operation ? ~read_value : read_value;
  assign last_address = element_down ? (address == '0) : (address == LAST_ADDRESS);
  assign last_operation = operation | ~element_pairs;

  assign first_in_range = (address & FIRST_BEYOND) == '0;
  assign second_in_range = (address & SECOND_BEYOND) == '0;

  // Step through elements, addresses and operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
    end else if (!mbist_mode) begin
      state <= IDLE;
    end else if (start_edge) begin
      state <= SETTLE;
      wait_count <= '0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
    end else begin
      case (state)
        SETTLE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= DRAIN;
              wait_count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Register the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_first <= 1'b0;
      access_second <= 1'b0;
      access_write <= 1'b0;
      access_value <= 1'b0;
      access_address <= '0;
    end else begin
      access_first <= mbist_mode & ~start_edge & (state == MARCH) & first_in_range;
      access_second <= mbist_mode & ~start_edge & (state == MARCH) & second_in_range;
      access_write <= operation_write;
      access_value <= operation_value;
      access_address <= address;
    end
  end

  assign first_enable = access_first;
  assign first_write = access_write;
  assign first_address = access_address[FIRST_ADDRESS_BITS-1:0];
  assign first_write_data = {FIRST_DATA_BITS{access_value}};
  assign second_enable = access_second;
  assign second_write = access_write;
  assign second_address = access_address[SECOND_ADDRESS_BITS-1:0];
  assign second_write_data = {SECOND_DATA_BITS{access_value}};

  // Track reads until their data is captured
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= '0;
      check_second <= '0;
      expected <= '0;
    end else begin
      check_first <= {check_first[0], access_first & ~access_write};
      check_second <= {check_second[0], access_second & ~access_write};
      expected <= {expected[0], access_value};
    end
  end

  // Capture read data
  always_ff @(posedge clk) begin
    first_captured <= first_read_data;
    second_captured <= second_read_data;
  end

  // Compare against the expected pattern
  for (genvar index = 0; index < FIRST_COUNT; index++) begin : g_first
    assign mismatch[index] = check_first[1]
        & (first_captured[index*FIRST_DATA_BITS +: FIRST_DATA_BITS] != {FIRST_DATA_BITS{expected[1]}});
  end

  for (genvar index = 0; index < SECOND_COUNT; index++) begin : g_second
    assign mismatch[FIRST_COUNT+index] = check_second[1]
        & (second_captured[index*SECOND_DATA_BITS +: SECOND_DATA_BITS] != {SECOND_DATA_BITS{expected[1]}});
  end

  // Collect done and fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (mbist_mode && start_edge) begin
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      mbist_fail <= mbist_fail | mismatch;
      if (mbist_mode && state == DRAIN && wait_count == 2'd2) begin
        mbist_done <= 1'b1;
      end
    end
  end

endmodule
