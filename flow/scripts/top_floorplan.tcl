# Top-level floorplan

source flow/scripts/load.tcl
suppress_message PPL 70

read_lefs
read_libraries
read_verilog $build/synth.v
link_design $design
read_constraints

# Drop the buffers that ABC left and give every tie load its own cell
remove_buffers
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Find the partitions and the result FIFOs
set block [ord::get_db_block]
set partitions {}
set fifos {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
  } elseif {$master eq $fifo_master} {
    lappend fifos [list [$inst getName] $inst]
  }
}
if {[llength $partitions] != 4 || [llength $fifos] != 2} {
  error "expected four partitions and two FIFO SRAMs, found [llength $partitions] and [llength $fifos]"
}
set partitions [lmap pair [lsort -index 0 $partitions] {lindex $pair 1}]
set fifo_west [lindex [lsearch -inline -index 0 $fifos *west*] 1]
set fifo_east [lindex [lsearch -inline -index 0 $fifos *east*] 1]

set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set fifo_width [microns [[$fifo_west getMaster] getWidth]]
set fifo_height [microns [[$fifo_west getMaster] getHeight]]

# Size the outline
# The supply ring fills the margins. Two rows over the partitions hold the histogram port buffers, and a strip of rows
# beside each outer partition the ties of its unused edge-list inputs. Channels keep to the 0.48 um site grid, so that
# the partitions' pins stay on tracks.
set ring [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]
set margin_x [expr {ceil($ring / 0.48) * 0.48}]
set margin_y [expr {ceil($ring / 3.78) * 3.78}]
set channel [expr {floor($partition_channel / 0.48) * 0.48}]
set band [expr {ceil(($fifo_height + $pin_edge_halo + $logic_strip) / 3.78) * 3.78}]
set core_width [expr {4 * $partition_width + 3 * $channel + 2 * $end_strip}]
set core_height [expr {$band + $partition_height + $port_strip}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, band %.2f um, channels %.2f um" \
  $die_width $die_height $core_width $core_height $band $channel]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]" \
  -site CoreSite
make_routing_tracks

set core_left $margin_x
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set band_top [expr {$core_bottom + $band}]
set partition_top [expr {$band_top + $partition_height}]

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.2f %.2f to %.2f %.2f" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc keepout {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}

# Place the partitions in a row under the port rows, u_part0 to the west
set index 0
foreach inst $partitions {
  place_macro_at $inst [expr {$core_left + $end_strip + $index * ($partition_width + $channel)}] $band_top R0
  incr index
}

# Keep the channels plain
for {set index 1} {$index < 4} {incr index} {
  set left [expr {$core_left + $end_strip + $index * $partition_width + ($index - 1) * $channel}]
  keepout $left $band_top [expr {$left + $channel}] $partition_top
}

# Place each FIFO under the boundary of the partitions that write it, pins facing north
# Their registers and the writers' logic sit in the strip between the SRAM and the partitions.
foreach inst [list $fifo_west $fifo_east] boundary {1 3} {
  set middle [expr {$core_left + $end_strip + $boundary * $partition_width + ($boundary - 0.5) * $channel}]
  set left [snap [expr {$middle - $fifo_width / 2}] 0.48]
  place_macro_at $inst $left $core_bottom MX
  set right [expr {$left + $fifo_width}]
  set top [expr {$core_bottom + $fifo_height}]
  keepout $left $top $right [expr {$top + $pin_edge_halo}]
  keepout [expr {$left - $side_halo}] $core_bottom $left $top
  keepout $right $core_bottom [expr {$right + $side_halo}] $top
}

# Give each partition its own driver for every net that reaches several partitions
# A configuration or test net that runs to all four partitions spans the die, and a repair buffer on it drove two
# partitions from the band with over 300 fF. A buffer under each partition's pins splits the net, and the resizer
# then only buffers the trunk along the band. Pins that present over 0.05 pF (core_clk and test_mode, about 0.12 pF
# each) get a larger driver, since the ECO sized the small one up in place and the fixed cell no longer fit its row.
set driver_master [[ord::get_db] findMaster sg13g2_buf_2]
set heavy_driver_master [[ord::get_db] findMaster sg13g2_buf_8]
set heavy_load 0.05
set driver_row [dbu [expr {$band_top - 2 * 3.78}]]
set drivers {}
set shared_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $partition_master} {
      dict lappend loads [[$iterm getInst] getName] $iterm
    }
  }
  if {[dict size $loads] < 2} continue
  dict for {name iterms} $loads {
    set x 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set load 0.0
    foreach iterm $iterms {
      set pin [lindex [get_lib_pins */$partition_master/[[$iterm getMTerm] getName]] 0]
      set load [expr {$load + [get_property $pin capacitance]}]
    }
    set master [expr {$load > $heavy_load ? $heavy_driver_master : $driver_master}]
    set label [string map {. _ / _ \\ _ \[ _ \] _ $ _} [$net getName]]
    set buffer [odb::dbInst_create $block $master partition_driver_${name}_$label]
    lappend drivers [list [expr {$x / [llength $iterms] - [$master getWidth] / 2}] $buffer]
    set branch [odb::dbNet_create $block partition_net_${name}_$label]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  incr shared_nets
}
global_connect

# Fix the drivers in the second row under the partitions, each as near its pins as the others allow
# cut_rows takes the row that touches the partitions' south edge, whose rail would lie on their obstructions.
# The global placer pulled unfixed drivers toward their sources: one for a test_mode pin sat 1.4 mm from it, and its
# wire gave a 0.59 ns edge at slow.
set site [dbu 0.48]
set orient R0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $driver_row} {
    set orient [$row getOrient]
  }
}
set next 0
foreach entry [lsort -integer -index 0 $drivers] {
  lassign $entry x buffer
  set origin [dbu $core_left]
  set x [expr {max($next, $origin + round(double($x - $origin) / $site) * $site)}]
  $buffer setOrient $orient
  $buffer setLocation $x $driver_row
  $buffer setPlacementStatus FIRM
  set next [expr {$x + [[$buffer getMaster] getWidth]}]
}
puts "Fixed partition drivers: [llength $drivers]"
puts "Partition drivers: one for each partition on $shared_nets shared nets"

# Fence the port strip over the partitions for the histogram buffers and the ties of partition pins
# Repair buffers and diodes of other nets, dropped over a partition, would otherwise be legalized into it.
set fence [odb::dbRegion_create $block port_strip]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [dbu $core_left] [dbu $partition_top] [dbu [expr {$core_left + $core_width}]] [dbu $core_top]
odb::dbGroup_create $fence port_strip

cut_rows
fence_cells

# Place each histogram pin straight above the partition pin it feeds
set placed {}
foreach inst $partitions quarter {0 1 2 3} {
  set origin [microns [[$inst getBBox] xMin]]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![string match hist_* $name]} continue
    set box [$mterm getBBox]
    set x [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set port hist$quarter[string range $name 4 end]
    place_pin -pin_name $port -layer $edge_pin_layer -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
    lappend placed $port
  }
}

# Sort ports by bus and bit
proc sorted_ports {names} {
  set keyed {}
  foreach name $names {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set bus $name
      set bit -1
    }
    lappend keyed [list $bus $bit $name]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $keyed]] {lindex $entry 2}]
}

# Place the rest on the south edge between the FIFOs, next to the merge and the register file
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
  lappend south [$bterm getName]
}
set order {res_* core_clk core_rst_n apb_* test_mode scan_en scan_* mbist_*}
set south_names {}
foreach pattern $order {
  lappend south_names {*}[sorted_ports [lsearch -all -inline -glob $south $pattern]]
  set south [lsearch -all -inline -not -glob $south $pattern]
}
if {[llength $south]} {
  error "ports without an edge: $south"
}
set count [llength $south_names]
set pitch [expr {floor($south_pin_span / $count / 0.48) * 0.48}]
set start [snap [expr {$die_width / 2 - ($count - 1) * $pitch / 2}] 0.48]
set index 0
foreach name $south_names {
  place_pin -pin_name $name -layer $edge_pin_layer -location [list [expr {$start + $index * $pitch}] 0] -pin_size {0.2 1.0} -force_to_die_boundary
  incr index
}
puts [format "Pins: %d histogram pins on the north edge, %d on the south edge at a pitch of %.2f um" [llength $placed] $count $pitch]

write_db $build/floorplan.odb
