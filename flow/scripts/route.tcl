# Detailed routing

source flow/scripts/load.tcl

read_db $build/groute.odb
read_libraries
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $build/reports

# Route in detail
# A clean run here converges in under 10 iterations, so the router stops at 20 rather than grinding on.
set drc_report $build/reports/route_drc.rpt
set last_iteration 20
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $last_iteration -verbose 1

# Repair the antennas that are left and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas sg13g2_antennanp -iterations 1
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $last_iteration -verbose 1
  incr rounds
}
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Router violations: $violations, antenna violations: $antennas after $rounds rounds of repair"
check_placement -verbose
report_design_area
write_db $build/route.odb

# Report timing on extracted parasitics
# This comes after the database is written, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/route.spef
read_corner_parasitics $build/reports/route.spef {slow fast}
read_constraints
read_corner_parasitics $build/reports/route.spef {slow fast}
report_corners
record_stage route
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Stop on what the router left
# Antenna violations that three rounds leave go on to the ECO, which repairs antennas after its own routing and
# stops on any that remain. One east FIFO read-data net at the top kept a ratio of 262 against 200 here.
if {$violations} {
  error "routing left $violations router violations"
}
if {$antennas} {
  puts "Antenna violations left to the ECO: $antennas"
}
