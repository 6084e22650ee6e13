# Resolver partition, functional mode

# Core clock
create_clock -name core_clk -period 7.2727 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls
# Scan shift, the reset bypass and the clock gates' test enable are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# No scan shift in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The SRAMs' BIST ports are idle in functional mode.
set_case_analysis 0 [get_ports mbist_mode]

# Drivers and loads
# The partition's timing views are written without drivers, since write_timing_model would fold their delay into every arc.
if {![info exists ::writing_timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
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

# Histogram stream, north edge
set_input_delay {*}$core -max 3.40 [get_ports {hist_valid hist_sof hist_frame[*] hist_data[*]}]
set_input_delay {*}$core -min 0.00 [get_ports {hist_valid hist_sof hist_frame[*] hist_data[*]}]
set_output_delay {*}$core -max 3.40 [get_ports hist_ready]
set_output_delay {*}$core -min 0.00 [get_ports hist_ready]

# Edge lists, west and east edges
set edge_inputs [get_ports {west_in_valid west_in_tag[*] west_in_data[*] west_out_ready east_in_valid east_in_tag[*] east_in_data[*] east_out_ready}]
set edge_outputs [get_ports {west_out_valid west_out_tag[*] west_out_data[*] west_in_ready east_out_valid east_out_tag[*] east_out_data[*] east_in_ready}]
set_input_delay {*}$core -max 3.65 $edge_inputs
set_input_delay {*}$core -min 0.00 $edge_inputs
set_output_delay {*}$core -max 3.65 $edge_outputs
set_output_delay {*}$core -min 0.00 $edge_outputs

# Results, south edge
set_input_delay {*}$core -max 4.00 [get_ports res_ready]
set_input_delay {*}$core -min 0.00 [get_ports res_ready]
set_output_delay {*}$core -max 4.00 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0.00 [get_ports {res_valid res_data[*]}]

# Configuration, frame alignment and power, south edge
set control_inputs [get_ports {cfg_* part_id[*] west_en east_en frame_hold frame_stop frame_discard frame_go frame_clear pwr_run}]
set control_outputs [get_ports {frame_wait frame_number[*] frame_empty pwr_idle}]
set_input_delay {*}$core -max 4.00 $control_inputs
set_input_delay {*}$core -min 0.00 $control_inputs
set_output_delay {*}$core -max 4.00 $control_outputs
set_output_delay {*}$core -min 0.00 $control_outputs

# Root clock gate enable and reset, south edge
set_input_delay {*}$core -max 2.00 [get_ports pwr_clk_en]
set_input_delay {*}$core -min 0.00 [get_ports pwr_clk_en]
set_input_delay {*}$core -max 3.00 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.00 [get_ports core_rst_n]

# Test and BIST, south edge
set test_inputs [get_ports {test_mode scan_en scan_in[*] mbist_mode mbist_start}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail[*]}]
set_input_delay {*}$core -max 4.00 $test_inputs
set_input_delay {*}$core -min 0.00 $test_inputs
set_output_delay {*}$core -max 4.00 $test_outputs
set_output_delay {*}$core -min 0.00 $test_outputs
