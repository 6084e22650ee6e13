# Global placement

source flow/scripts/load.tcl

read_db $build/scan.odb
read_libraries
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Set routing layers for the congestion estimate
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Buffer the ports and place from the scan stage's positions
buffer_ports
fence_cells
set fences [lift_fences]
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
restore_fences $fences
fence_cells
estimate_parasitics -placement

# Repair and legalize
repair_design
if {$repair_setup} {
  repair_timing -setup -skip_last_gasp -repair_tns 0
}
fence_cells
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constraints

# Report in functional mode
file mkdir $build/reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/place_setup.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_design_area
write_db $build/placed.odb
