# Resolver routing

source flow/scripts/load.tcl

read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

proc report_corners {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Timing %s: setup wns %.3f tns %.3f, hold wns %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Guard the input ports with diodes
# The abstract carries no antenna figures, so the top cannot see the wire that it brings to these gates.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [odb::dbInst_create $block $diode input_diode_$diodes]
    set box [[$iterm getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr diodes
  }
}
global_connect
fence_cells
detailed_placement
check_placement -verbose
puts "Input diodes: $diodes"

# Check the timing that the tree left
# Detailed routing is not worth its hour while the slow corner misses by more than this. The estimate follows the
# diodes' placement, since global routing after a moved cell and an older estimate stops repair_design (EST-0104).
set setup_floor -0.3
estimate_parasitics -placement
report_corners
set slow_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$slow_wns < $setup_floor} {
  error [format "setup wns %.3f ns at slow after the tree is below %.1f ns" $slow_wns $setup_floor]
}

# Keep signal wires off Metal4 over the SRAMs
# The SRAMs leave gaps in Metal4 between their supply pins. The router threads wires through them and cannot clear the
# shorts to the pins and to the grid's vias, so the wires from the list channel must go over on TopMetal1 or round
# the east end.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Set the routing layers
# Metal2 carries most pin access and is kept the least full, since crowding it slows detailed routing most.
# TopMetal1 wires need 3.28 um from centre to centre but its tracks are 2.28 um apart, so it keeps half its tracks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.5

# Route globally
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair on the global routes
# Nets between the list channel and the logic north of the upper list SRAM go round its east end, far longer than
# placement estimated, so slew and setup are repaired once the routes are known. Against extraction, the estimate
# here reads nets above 0.05 pF about 20% light (some by half) and short nets twice too heavy, so setup, slew and
# capacitance get a margin and hold a larger one than after the tree.
set slew_margin 40
set setup_margin 0.3
set route_hold_margin 0.15
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
fence_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $route_hold_margin -repair_tns 100
global_route -start_incremental
fence_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/global_route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.rpt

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
report_corners
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Stop on what the router left
if {$violations || $antennas} {
  error "routing left $violations router violations and $antennas antenna violations"
}
