// Power and SRAM enable probes

`timescale 1ns/1ps

module power_tb;

  localparam int RowBeats = 64 * 128;

  mrr_top_tb u_bench ();

  // Probed signals
  // The partitions' netlists name each SRAM by its flattened RTL path, and the
  // top's netlist does the same for the FIFO SRAMs.
  wire core_clk = u_bench.core_clk;
  wire core_rst_n = u_bench.core_rst_n;
  wire [3:0] part_idle = {u_bench.dut.u_part3.pwr_idle, u_bench.dut.u_part2.pwr_idle,
                          u_bench.dut.u_part1.pwr_idle, u_bench.dut.u_part0.pwr_idle};
  wire [3:0] part_clock_enable = {u_bench.dut.u_part3.pwr_clk_en, u_bench.dut.u_part2.pwr_clk_en,
                                  u_bench.dut.u_part1.pwr_clk_en, u_bench.dut.u_part0.pwr_clk_en};
  wire [17:0] sram_enable;

`ifdef PARTITION_NETLIST
  assign sram_enable[0] = u_bench.dut.u_part0.\u_hist_ram0.u_macro .A_MEN;
  assign sram_enable[1] = u_bench.dut.u_part0.\u_hist_ram1.u_macro .A_MEN;
  assign sram_enable[2] = u_bench.dut.u_part0.\u_list_ram0.u_macro .A_MEN;
  assign sram_enable[3] = u_bench.dut.u_part0.\u_list_ram1.u_macro .A_MEN;
  assign sram_enable[4] = u_bench.dut.u_part1.\u_hist_ram0.u_macro .A_MEN;
  assign sram_enable[5] = u_bench.dut.u_part1.\u_hist_ram1.u_macro .A_MEN;
  assign sram_enable[6] = u_bench.dut.u_part1.\u_list_ram0.u_macro .A_MEN;
  assign sram_enable[7] = u_bench.dut.u_part1.\u_list_ram1.u_macro .A_MEN;
  assign sram_enable[8] = u_bench.dut.u_part2.\u_hist_ram0.u_macro .A_MEN;
  assign sram_enable[9] = u_bench.dut.u_part2.\u_hist_ram1.u_macro .A_MEN;
  assign sram_enable[10] = u_bench.dut.u_part2.\u_list_ram0.u_macro .A_MEN;
  assign sram_enable[11] = u_bench.dut.u_part2.\u_list_ram1.u_macro .A_MEN;
  assign sram_enable[12] = u_bench.dut.u_part3.\u_hist_ram0.u_macro .A_MEN;
  assign sram_enable[13] = u_bench.dut.u_part3.\u_hist_ram1.u_macro .A_MEN;
  assign sram_enable[14] = u_bench.dut.u_part3.\u_list_ram0.u_macro .A_MEN;
  assign sram_enable[15] = u_bench.dut.u_part3.\u_list_ram1.u_macro .A_MEN;
`else
  assign sram_enable[0] = u_bench.dut.u_part0.u_hist_ram0.u_macro.A_MEN;
  assign sram_enable[1] = u_bench.dut.u_part0.u_hist_ram1.u_macro.A_MEN;
  assign sram_enable[2] = u_bench.dut.u_part0.u_list_ram0.u_macro.A_MEN;
  assign sram_enable[3] = u_bench.dut.u_part0.u_list_ram1.u_macro.A_MEN;
  assign sram_enable[4] = u_bench.dut.u_part1.u_hist_ram0.u_macro.A_MEN;
  assign sram_enable[5] = u_bench.dut.u_part1.u_hist_ram1.u_macro.A_MEN;
  assign sram_enable[6] = u_bench.dut.u_part1.u_list_ram0.u_macro.A_MEN;
  assign sram_enable[7] = u_bench.dut.u_part1.u_list_ram1.u_macro.A_MEN;
  assign sram_enable[8] = u_bench.dut.u_part2.u_hist_ram0.u_macro.A_MEN;
  assign sram_enable[9] = u_bench.dut.u_part2.u_hist_ram1.u_macro.A_MEN;
  assign sram_enable[10] = u_bench.dut.u_part2.u_list_ram0.u_macro.A_MEN;
  assign sram_enable[11] = u_bench.dut.u_part2.u_list_ram1.u_macro.A_MEN;
  assign sram_enable[12] = u_bench.dut.u_part3.u_hist_ram0.u_macro.A_MEN;
  assign sram_enable[13] = u_bench.dut.u_part3.u_hist_ram1.u_macro.A_MEN;
  assign sram_enable[14] = u_bench.dut.u_part3.u_list_ram0.u_macro.A_MEN;
  assign sram_enable[15] = u_bench.dut.u_part3.u_list_ram1.u_macro.A_MEN;
`endif

`ifdef TOP_NETLIST
  assign sram_enable[16] = u_bench.dut.\u_fifo_west.u_ram.u_macro .A_MEN;
  assign sram_enable[17] = u_bench.dut.\u_fifo_east.u_ram.u_macro .A_MEN;
`else
  assign sram_enable[16] = u_bench.dut.u_fifo_west.u_ram.u_macro.A_MEN;
  assign sram_enable[17] = u_bench.dut.u_fifo_east.u_ram.u_macro.A_MEN;
`endif

  // Write the probe VCD
  // Written here rather than by $dumpvars, because the simulator traces the whole design whatever scope it is given.
  localparam int Probes = 2 + 4 + 4 + 18;

  string probe_path;
  int probe_file = 0;
  logic [Probes-1:0] probe_value;
  logic [Probes-1:0] probe_written;
  bit probe_started = 0;
  longint probe_time = -1;

  assign probe_value = {sram_enable, part_clock_enable, part_idle, core_rst_n, core_clk};

  function automatic string probe_code(int index);
    return string'(8'(33 + index));
  endfunction

  function automatic void probe_var(int index, string name);
    $fwrite(probe_file, "$var wire 1 %s %s $end\n", probe_code(index), name);
  endfunction

  initial begin
    string sram_names [4] = '{"u_hist_ram0", "u_hist_ram1", "u_list_ram0", "u_list_ram1"};
    if ($value$plusargs("probe_vcd=%s", probe_path)) begin
      probe_file = $fopen(probe_path, "w");
      if (probe_file == 0) $fatal(1, "cannot write %s", probe_path);
      $fwrite(probe_file, "$timescale 1ps $end\n$scope module dut $end\n");
      probe_var(0, "core_clk");
      probe_var(1, "core_rst_n");
      for (int p = 0; p < 4; p++) begin
        $fwrite(probe_file, "$scope module u_part%0d $end\n", p);
        probe_var(2 + p, "pwr_idle");
        probe_var(6 + p, "pwr_clk_en");
        for (int s = 0; s < 4; s++) begin
          $fwrite(probe_file, "$scope module %s $end\n", sram_names[s]);
          probe_var(10 + 4 * p + s, "A_MEN");
          $fwrite(probe_file, "$upscope $end\n");
        end
        $fwrite(probe_file, "$upscope $end\n");
      end
      $fwrite(probe_file, "$scope module u_fifo_west $end\n$scope module u_ram $end\n");
      probe_var(26, "A_MEN");
      $fwrite(probe_file, "$upscope $end\n$upscope $end\n");
      $fwrite(probe_file, "$scope module u_fifo_east $end\n$scope module u_ram $end\n");
      probe_var(27, "A_MEN");
      $fwrite(probe_file, "$upscope $end\n$upscope $end\n");
      $fwrite(probe_file, "$upscope $end\n$enddefinitions $end\n");
    end
  end

  always @(probe_value) begin
    if (probe_file != 0) begin
      automatic longint now_ps = longint'($realtime * 1000.0);
      for (int i = 0; i < Probes; i++) begin
        if (!probe_started || probe_value[i] !== probe_written[i]) begin
          if (now_ps != probe_time) begin
            $fwrite(probe_file, "#%0d\n", now_ps);
            probe_time = now_ps;
          end
          $fwrite(probe_file, "%b%s\n", probe_value[i], probe_code(i));
          probe_written[i] = probe_value[i];
        end
      end
      probe_started = 1;
    end
  end

  final begin
    if (probe_file != 0) $fclose(probe_file);
  end

  // Mark the row starts of each stream
  int rows_seen [4] = '{default: 0};

  always @(posedge core_clk) begin
    for (int q = 0; q < 4; q++) begin
      if (u_bench.next_beat[q] >= (rows_seen[q] + 1) * RowBeats) begin
        rows_seen[q] <= rows_seen[q] + 1;
        $display("POWER quarter %0d beat %0d at %0.1f ns", q, (rows_seen[q] + 1) * RowBeats, $realtime);
      end
    end
  end

  // Trace the activity window
  // The trace runs from the window's start to the end of the run, and the
  // script cuts it at the window's end. With +window_stop the run ends there.
  string trace_path;
  real window_from = 0.0;
  real window_to = 0.0;

  initial begin
    if ($value$plusargs("trace_vcd=%s", trace_path)) begin
      void'($value$plusargs("window_from_ns=%f", window_from));
      void'($value$plusargs("window_to_ns=%f", window_to));
      #(window_from);
      $display("POWER trace starts at %0.1f ns", $realtime);
      $dumpfile(trace_path);
      $dumpvars(0, u_bench.dut);
      if ($test$plusargs("window_stop")) begin
        #(window_to - window_from);
        $display("POWER trace stops at %0.1f ns with %0d bench errors", $realtime, u_bench.errors);
        $finish;
      end
    end
  end

endmodule
