# Resolver global routing

source flow/scripts/load.tcl

read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_layer_rc
estimate_parasitics -placement
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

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

# Repair slew, capacitance and wire length with repeaters no larger than placement's
# The limits need no larger repeater than the one that the maximum wire length is derived for; timing repair may still
# size a repeater up where a path needs it.
proc repair_limits {} {
  global max_wire_length slew_margin repeater_dont_use
  if {[llength $repeater_dont_use]} {
    set_dont_use $repeater_dont_use
  }
  repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
  if {[llength $repeater_dont_use]} {
    unset_dont_use $repeater_dont_use
  }
}

# Repair on the global routes
# The route estimate reads a net under one gcell up to twice as heavy as extraction and longer nets within 10%, so
# the margins cover the wires that this repair adds or moves, which later stages route.
set slew_margin 20
set setup_margin 0.1
set route_hold_margin 0.1
repair_limits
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
# Repair the limits again after timing repair
# The first repair split a 413 um wire with an sg13g2_buf_8 at its far end, behind an sg13g2_o21ai_1 whose edge then
# read 3.2 ns against the 2.5 ns limit; no later stage repaired it, and sign-off failed its slew at 2.81 ns. In a trial
# on that stage's database, a second pass left no slew or load violation.
repair_limits
global_route -start_incremental
fence_cells
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_limits.rpt
estimate_parasitics -global_routing
report_corners
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/global_route_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.rpt

# Save the global routes with their repairs
estimate_parasitics -global_routing
record_stage groute
report_design_area
write_db $build/groute.odb
