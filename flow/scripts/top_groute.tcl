# Top-level global routing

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

# Place an antenna diode beside a pin
# detailed_placement moves it to the nearest free site, so a pin on a partition's edge gets it in the band or the port rows.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode antenna_diode_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

proc is_block {iterm} {
  return [[[$iterm getInst] getMaster] isBlock]
}

# Tell whether two boxes lie within a short wire of each other
# A wire under 50 um has at most 10 um2 of Metal2 to Metal5 at their minimum width, a ratio of 55 on the smallest
# gate (0.18 um2 at sg13g2_buf_1) against the kit's cumulative limit of 200, so it needs no diode. The histogram
# ports, their buffers and the partition pins they feed lie within a few um in the port strip, and their 660 diodes
# there displaced the buffers by up to 800 um and overflowed the strip's horizontal tracks.
set short_wire [dbu 50.0]
proc near {a b} {
  global short_wire
  set dx [expr {max(0, max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax]))}]
  set dy [expr {max(0, max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax]))}]
  return [expr {$dx + $dy < $short_wire}]
}

# Guard the input ports' gates, unless a short wire joins them to the port
set skipped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_block $iterm]} {
      set box [[$iterm getInst] getBBox]
      if {[near $pin $box] && [llength [$net getITerms]] == 1} {
        incr skipped
        continue
      }
      add_diode $net [$box xMin] [$box yMin]
    }
  }
}
set port_diodes $diodes

# Guard the partitions' pins and the gates that they drive
# The abstract carries no antenna figures, so neither the wire that the top brings to a partition's input nor a gate
# of the top behind a partition's output is seen by the antenna check. Nets between two partitions cross a plain
# channel and rely on the diodes inside the receiving partition.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set from_block 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [is_block $other]} {
          set from_block 1
        }
      }
      # A pin that a buffer beside it drives alone is left to the partition's own input diode
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
      set box [$iterm getBBox]
      if {!$from_block && [llength [$net getITerms]] == 2 && [llength $drivers] == 1
          && [near $box [[lindex $drivers 0] getBBox]] && ![llength [$net getBTerms]]} {
        incr skipped
      } elseif {!$from_block} {
        add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![is_block $other]} {
          set box [[$other getInst] getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
global_connect
fence_cells
detailed_placement -max_displacement $max_displacement
check_placement -verbose
puts "Antenna diodes: $port_diodes at input ports, [expr {$diodes - $port_diodes}] at partition pins and their loads, $skipped left out on short wires"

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

# Keep signal wires off Metal4 over the FIFO SRAMs
# The SRAMs leave gaps in Metal4 between their supply pins, which the router cannot use without shorts.
set metal4 [[ord::get_db_tech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $srams} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Keep signal wires 5 um from the wide TopMetal2 supply shapes
# The kit's rule TM2.bR asks 5 um next to a line wider than 2.5 um over a parallel run of 50 um, which the router's
# rules leave out; it kept 2 um and the first top GDS broke the rule eight times. Obstructions 3 um wider than each
# strap and ring side keep wires out of that space. They are removed again before fill.
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set clearance [dbu 3.0]
set wide [dbu 2.5]
set wide_shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal2} continue
      if {min([$sbox getDX], [$sbox getDY]) <= $wide} continue
      odb::dbObstruction_create $block $topmetal2 [expr {[$sbox xMin] - $clearance}] [expr {[$sbox yMin] - $clearance}] \
        [expr {[$sbox xMax] + $clearance}] [expr {[$sbox yMax] + $clearance}]
      incr wide_shapes
    }
  }
}
puts "TopMetal2 supply shapes kept clear: $wide_shapes"

# Set the routing layers
# Metal2 carries most pin access and is kept the least full, since crowding it slows detailed routing most.
# TopMetal1 and TopMetal2 carry the grid's straps and columns over most of their area.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.5
set_global_routing_layer_adjustment TopMetal2 0.3

# Route globally
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Keep repair off the nets between two partitions
# Such a net crosses a plain channel, where no cell may sit. Hold repair on the global routes put 21 delay cells on
# them in channel 1, legalization moved those up to 810 um into the band, and the incremental global route that
# followed did not end. Hold through these pins read +0.35 ns at fast on the placed top; sign-off times them.
set between 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
  if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 0] < 0} {
    $net setDoNotTouch 1
    incr between
  }
}
puts "Nets between partitions kept from repair: $between"

# Repair on the global routes
# The route estimate reads a net under one gcell up to twice as heavy as extraction and longer nets within 10%, so
# the margins cover the wires that this repair adds or moves, which later stages route.
set slew_margin 20
set setup_margin 0.1
set route_hold_margin 0.1
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
fence_cells
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $route_hold_margin -repair_tns 100
global_route -start_incremental
fence_cells
detailed_placement -max_displacement $max_displacement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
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
