# Top level, scan shift mode

# Shift clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]

# Crossings between the clocks
# No chain mixes the two clocks, and capture across them goes through mrr_sync, so one shift period bounds each crossing.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The return crossings go through mrr_sync as well.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Test controls
# The tester holds test_mode high for the whole pattern. scan_en stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds mbist_mode low for the whole pattern.
set_case_analysis 0 [get_ports mbist_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
# The SRAMs' Liberty states the A_DOUT load limit in farads; this is the end of the pin's load table in pF.
set_max_capacitance 0.064 [get_pins -hierarchical */A_DOUT*]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets
# Every port gets 40% of the shift period outside the block, against the clock of its own chain or interface.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]
set apb_ports [get_ports {apb_presetn apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[19]}]
set_input_delay {*}$apb -max 16.0 $apb_ports
set_input_delay {*}$apb -min 0.0 $apb_ports
set_output_delay {*}$apb -max 16.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[19]}]

set core_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match apb_* $name] && $name ne "scan_in\[19\]"} {
    lappend core_inputs $name
  }
}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match apb_* $name] && $name ne "scan_out\[19\]"} {
    lappend core_outputs $name
  }
}
set_input_delay {*}$core -max 16.0 [get_ports $core_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core -max 16.0 [get_ports $core_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_outputs]

# Resets
# Both resets reach every register directly in scan mode; one shift period bounds them.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]
