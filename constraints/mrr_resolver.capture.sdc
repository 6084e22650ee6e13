# Resolver partition, scan capture mode

# Capture clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Test controls
# The tester holds test_mode high for the whole pattern and scan_en low in the capture cycle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The tester holds mbist_mode low for the whole pattern.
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
# Every port gets 40% of the tester period outside the partition.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 16.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 16.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
