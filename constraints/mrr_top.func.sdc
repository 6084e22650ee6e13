# Top level, functional mode

# Core and APB clocks
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.22 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]

# Crossings between the clocks
# The configuration transfer and its acknowledge pass through mrr_sync; each bus is held still until the other side acknowledges, so one core period bounds the skew between its bits.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The acknowledge and busy flags return to the APB side through mrr_sync.
set_max_delay 7.2727 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Test controls
# Scan shift, the reset bypass and the clock gates' test enable are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# No scan shift in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The SRAMs' BIST ports are idle in functional mode.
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
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# Histogram streams, north edge
set hist_inputs [get_ports {hist*_valid hist*_sof hist*_frame[*] hist*_data[*]}]
set_input_delay {*}$core -max 2.9 $hist_inputs
set_input_delay {*}$core -min 0.0 $hist_inputs
set_output_delay {*}$core -max 2.9 [get_ports hist*_ready]
set_output_delay {*}$core -min 0.0 [get_ports hist*_ready]

# Result stream, south edge
set_input_delay {*}$core -max 3.6 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]
set_output_delay {*}$core -max 3.6 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*]}]

# APB, south edge
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Resets
# Both resets are asynchronous and each is released through mrr_sync in its own domain; the bound keeps the assertion inside one cycle of that domain.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb 0.0 [get_ports apb_presetn]
set_max_delay 7.2727 -ignore_clock_latency -from [get_ports core_rst_n]
# The APB reset is bounded by one APB period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_presetn]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# Test and BIST, south edge
set_input_delay {*}$core -max 3.6 [get_ports {test_mode scan_en mbist_mode mbist_start}]
set_input_delay {*}$core -min 0.0 [get_ports {test_mode scan_en mbist_mode mbist_start}]
set_output_delay {*}$core -max 3.6 [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail[*]}]

# Scan ports
# Chain 19 runs through the APB registers and is timed on the APB clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3.6 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 3.6 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb -max 9.0 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 9.0 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[19]}]
