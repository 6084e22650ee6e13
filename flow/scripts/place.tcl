# Global placement

source flow/scripts/load.tcl

read_db $build/scan.odb
read_libraries
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Set routing layers for the congestion estimate
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place the spare clusters
# They are fixed before any repair and outside the scan chains, and global placement fits the other cells round them.
source flow/scripts/area.tcl
place_spares [standard_cell_area $spare_area] $spare_pitch $fanout_limit $spare_clock

# Spread the cells from the scan stage's positions, then share the tie cells among their loads
# At the top the scan stage's rough positions scattered the loads of a shared tie over up to 1 mm once placed. The
# ties are removed before the resizer first runs, since repair_design crashed on the nets of ties removed after it.
fence_cells
set fences [lift_fences]
global_placement -skip_initial_place -density $place_density -overflow 0.2
restore_fences $fences
share_ties $tie_reach $fanout_limit

# Buffer the ports and place with timing and routability
buffer_ports
fence_cells
set fences [lift_fences]
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density
restore_fences $fences

# Bring the input ports' buffers back to their pins
# Global placement may leave a port's buffer anywhere on the line to its loads. The wire from the pin is then the
# port's own load, which the level's timing view gives as a lumped pin capacitance without its resistance, so the
# driver outside is timed into the whole capacitance. At the top the buffers of scan_in[4] to scan_in[7] sat 900 um
# from their pins (0.17 pF each), and the top's view read their hold up to 0.033 ns above sign-off. A level that sets
# port_buffer_reach (um) has each input's only buffer farther than that moved to the point of the core nearest its
# pin, where detailed placement seats it; the wire repair then splits the buffer's own net.
if {[info exists port_buffer_reach]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set moved 0
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
        || [$bterm getName] in $clock_ports} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer getPlacementStatus] in {FIRM LOCKED COVER}
        || [$buffer isDoNotTouch]} continue
    set pin [$bterm getBBox]
    set cell [$buffer getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distance [expr {abs(($x - ([$cell xMin] + [$cell xMax]) / 2)) + abs(($y - ([$cell yMin] + [$cell yMax]) / 2))}]
    if {$distance <= [dbu $port_buffer_reach]} continue
    set x [expr {min(max($x - [$cell getDX] / 2, [$core xMin]), [$core xMax] - [$cell getDX])}]
    set y [expr {min(max($y - [$cell getDY] / 2, [$core yMin]), [$core yMax] - [$cell getDY])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set farthest [expr {max($farthest, [ord::dbu_to_microns $distance])}]
    incr moved
  }
  puts [format "Port buffers moved to their pins: %d, the farthest from %.0f um" $moved $farthest]
}
fence_cells
estimate_parasitics -placement

# Buffer the macro outputs that run far
# The resizer neither sizes nor buffers a net that a macro drives, so an SRAM read pin or a partition output on a
# long net keeps its slow edge. A buffer at the pin takes the whole net, and repair_design then splits it further. A
# read pin whose only load is its register beside the SRAM keeps its plain wire.
set block [ord::get_db_block]
set output_buffer [[ord::get_db] findMaster $macro_output_buffer]
set macro_reach 100.0
set macro_outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach driver [$inst getITerms] {
    set net [$driver getNet]
    if {![$driver isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < [dbu $macro_reach]} continue
    set label [string map {. _ / _ \\ _ \[ _ \] _ $ _} [$net getName]]
    set buffer [odb::dbInst_create $block $output_buffer output_buffer_$label]
    set pin [$driver getBBox]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block output_net_$label]
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    incr macro_outputs
  }
}
global_connect
puts "Macro outputs buffered: $macro_outputs"
estimate_parasitics -placement

# Repair and legalize
# Wires are split at the length over which a sg13g2_buf_4 keeps the far-end edge within 0.25 ns at slow. A level
# that bars larger repeaters here gets them back for the repairs that follow.
if {[llength $repeater_dont_use]} {
  set_dont_use $repeater_dont_use
}
repair_design -max_wire_length $max_wire_length
if {[llength $repeater_dont_use]} {
  unset_dont_use $repeater_dont_use
}
if {$repair_setup} {
  repair_timing -setup -skip_last_gasp -repair_tns 0
}
fence_cells
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
record_stage place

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
