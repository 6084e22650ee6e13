// Memory BIST march testbench

`timescale 1ns/1ps

module march_tb;

  localparam real CorePeriod = 7.2727;
  localparam real ApbPeriod = 20.0;
  localparam int ResetCycles = 8;
  localparam int SettleCycles = 16;
  localparam int HoldCycles = 100;
  localparam int ProgressCycles = 500;
  localparam int Srams = 18;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b1;
  logic mbist_start = 1'b0;
  wire mbist_done;
  wire [17:0] mbist_fail;

  wire [Srams-1:0] bist_clock;
  wire [Srams-1:0] bist_mode;
  wire [Srams-1:0] bist_enable;
  wire [Srams-1:0] bist_write;
  wire [Srams-1:0] bist_read;

  integer writes [0:Srams-1];
  integer reads [0:Srams-1];
  integer unknown_strobes [0:Srams-1];
  integer cycle = 0;
  integer start_cycle;
  integer errors = 0;
  logic [17:0] fail_at_done;

`ifdef STUCK_CELL
  `include "stuck.vh"
`endif

  // Connect the netlist and the SRAMs' BIST pins
  `include "dut.vh"
  `include "srams.vh"

  always #(CorePeriod / 2) core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #(ApbPeriod / 2) apb_pclk = ~apb_pclk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic error(input string text);
    $display("error: %s", text);
    errors = errors + 1;
  endtask

  // Count the BIST accesses at every SRAM
  for (genvar index = 0; index < Srams; index++) begin : g_count
    initial begin
      writes[index] = 0;
      reads[index] = 0;
      unknown_strobes[index] = 0;
    end

    always @(posedge bist_clock[index]) begin
      if (bist_mode[index] === 1'b1 && bist_enable[index] !== 1'b0) begin
        // Test for unknowns by reduction, because this simulator's $isunknown flags known values too
        if ((^{bist_enable[index], bist_write[index], bist_read[index]}) === 1'bx) begin
          unknown_strobes[index] = unknown_strobes[index] + 1;
        end else begin
          if (bist_write[index])
            writes[index] = writes[index] + 1;
          if (bist_read[index])
            reads[index] = reads[index] + 1;
        end
      end
    end
  end

  initial begin
    // Reset with mbist_mode high
    repeat (ResetCycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("cycle %0d: resets released, mbist_mode high", cycle);
    repeat (SettleCycles) @(negedge core_clk);
    if (mbist_done !== 1'b0)
      error($sformatf("mbist_done is %b before the start", mbist_done));

`ifdef STUCK_CELL
    // Arm the stuck cell
    `STUCK_CORE.stuck_word = `STUCK_WORD;
    `STUCK_CORE.stuck_bit = `STUCK_BIT;
    `STUCK_CORE.stuck_value = `STUCK_VALUE;
    `STUCK_CORE.stuck_armed = 1'b1;
    $display("stuck cell armed: word %0d bit %0d at %b", `STUCK_WORD, `STUCK_BIT, `STUCK_VALUE);
`endif

    // Pulse mbist_start for one cycle
    mbist_start = 1'b1;
    start_cycle = cycle;
    $display("cycle %0d: mbist_start pulsed", cycle);
    @(negedge core_clk);
    mbist_start = 1'b0;

    // Wait for mbist_done
    while (mbist_done !== 1'b1 && cycle - start_cycle < `MAX_CYCLES) begin
      @(negedge core_clk);
      if ((cycle - start_cycle) % ProgressCycles == 0)
        $display("cycle %0d: mbist_done %b, %0d cycles after the start", cycle, mbist_done, cycle - start_cycle);
    end
    if (mbist_done !== 1'b1) begin
      $display("timeout: mbist_done is %b %0d cycles after the start", mbist_done, cycle - start_cycle);
      $finish;
    end
    $display("cycle %0d: mbist_done high %0d cycles after the start, mbist_fail %b",
             cycle, cycle - start_cycle, mbist_fail);

    // Check that both hold
    fail_at_done = mbist_fail;
    repeat (HoldCycles) begin
      @(negedge core_clk);
      if (mbist_done !== 1'b1 || mbist_fail !== fail_at_done)
        error($sformatf("cycle %0d: mbist_done %b, mbist_fail %b after done", cycle, mbist_done, mbist_fail));
    end
    $display("cycle %0d: mbist_done and mbist_fail checked for %0d cycles after done", cycle, HoldCycles);

    // Report the accesses
    for (int index = 0; index < Srams; index++)
      $display("sram %0d: %0d writes, %0d reads, %0d with unknown strobes",
               index, writes[index], reads[index], unknown_strobes[index]);
`ifdef STUCK_CELL
    $display("stuck cell: %0d writes overridden", `STUCK_CORE.stuck_hits);
`endif
    $display("end with %0d errors", errors);
    $finish;
  end

endmodule
