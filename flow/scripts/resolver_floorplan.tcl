# Resolver partition floorplan
suppress_message PPL 70

source flow/scripts/load.tcl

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

# Sum the cell area as placed
# Every flop becomes its scan twin in the scan stage, so it is counted at the twin's area.
set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create {*}$scan_twins]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
    incr flops
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_area [expr {$cell_area * $placed_growth}]
puts [format "Cells %.0f um2 with %d flops, %.0f um2 expected after placement, macros %.0f um2" \
  $cell_area $flops $placed_area $macro_area]

# Size the outline
# The die is 3:2 and the core keeps the margins, so the core height solves
# 1.5 h^2 + (3 my - 2 mx) h = area. The core stays on the 0.48 um site grid and the 3.78 um row grid.
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set skew [expr {$aspect_ratio * 2 * $margin_y - 2 * $margin_x}]
set core_height [expr {(-$skew + sqrt($skew * $skew + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_height [snap $core_height 3.78]
set core_width [snap [expr {$aspect_ratio * $core_height + $skew}] 0.48]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]" \
  -site CoreSite
make_routing_tracks

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]

# Find the SRAMs
proc srams_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 2} {
    error "expected two $master_name, found [llength $found]"
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}
lassign [srams_of $hist_master] hist_west hist_east
lassign [srams_of $list_master] list_lower list_upper
set hist_width [microns [[$hist_west getMaster] getWidth]]
set hist_height [microns [[$hist_west getMaster] getHeight]]
set list_width [microns [[$list_lower getMaster] getWidth]]
set list_height [microns [[$list_lower getMaster] getHeight]]

# Check the north band floor
set band_floor [expr {2 * $hist_width + 2 * $channel_halo}]
if {$core_width < $band_floor} {
  error [format "core width %.2f um is below the north band floor of %.2f um" $core_width $band_floor]
}

proc place_sram {inst x y orient} {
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

# Place the histogram SRAMs in the north corners, pins facing south
set hist_bottom [expr {$core_top - $hist_height}]
place_sram $hist_west $core_left $hist_bottom R0
place_sram $hist_east [expr {$core_right - $hist_width}] $hist_bottom R0
set channel_left [expr {$core_left + $hist_width}]
set channel_right [expr {$core_right - $hist_width}]

# Keep the input channel sides and the pin edges clear
keepout $channel_left $hist_bottom [expr {$channel_left + $channel_halo}] $core_top
keepout [expr {$channel_right - $channel_halo}] $hist_bottom $channel_right $core_top
keepout $core_left [expr {$hist_bottom - $pin_edge_halo}] [expr {$channel_left + $channel_halo}] $hist_bottom
keepout [expr {$channel_right - $channel_halo}] [expr {$hist_bottom - $pin_edge_halo}] $core_right $hist_bottom

# Place the list SRAMs in the south-west corner with their pin edges facing each other
# The channel between them holds both SRAMs' capture registers and BIST cells, and the consistency stage sits east of
# its opening. A channel of 160 um drew the stage's list write registers into it and read 0.075 ns worse after global
# routing; 100 um leaves about 7,700 um2 for cells of other units.
set upper_bottom [expr {$core_bottom + $list_height + $list_channel}]
place_sram $list_lower $core_left $core_bottom MX
place_sram $list_upper $core_left $upper_bottom R0
set list_right [expr {$core_left + $list_width}]
set list_top [expr {$upper_bottom + $list_height}]

# Keep the pin edges clear
keepout $core_left [expr {$core_bottom + $list_height}] $list_right [expr {$core_bottom + $list_height + $channel_halo}]
keepout $core_left [expr {$upper_bottom - $channel_halo}] $list_right $upper_bottom

cut_rows

# Sort ports by bus and bit
proc port_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name -1]
}

proc sorted_ports {names} {
  set keyed [lmap name $names {list {*}[port_key $name] $name}]
  return [lmap entry [lsort -integer -index 1 [lsort -index 0 $keyed]] {lindex $entry 2}]
}

# Spread pins evenly along an edge between two coordinates
# The pitch is a whole number of tracks and never less than two tracks.
proc spread {names edge layer from to track} {
  global die_width die_height
  set count [llength $names]
  set pitch [expr {floor(($to - $from) / $count / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "$count pins do not fit on the $edge edge between $from and $to"
  }
  set start [snap [expr {($from + $to - ($count - 1) * $pitch) / 2}] $track]
  set size {1.0 0.2}
  if {$edge in {north south}} {
    set size {0.2 1.0}
  }
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $pitch}]
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
      east {set location [list $die_width $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Sort the ports by edge
set north {}
set west {}
set south {}
set side_slots {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match hist_* $name]} {
    lappend north $name
  } elseif {[regexp {^(west_in|east_out)_(.*)$} $name -> side rest]} {
    dict lappend side_slots "a $rest" $name
  } elseif {[regexp {^(west_out|east_in)_(.*)$} $name -> side rest]} {
    dict lappend side_slots "b $rest" $name
  } else {
    lappend south $name
  }
}

# Place the histogram pins over the input channel
spread [sorted_ports $north] north $edge_pin_layer $channel_left $channel_right 0.48

# Place the edge-list pins at equal heights on the west and east edges
# east_out of one partition meets west_in of its east neighbor across a straight channel.
set slots [lsort -dictionary [dict keys $side_slots]]
set west_names {}
set east_names {}
foreach slot $slots {
  foreach name [dict get $side_slots $slot] {
    if {[string match west_* $name]} {
      lappend west_names $name
    } else {
      lappend east_names $name
    }
  }
}
if {[llength $west_names] != [llength $east_names]} {
  error "west and east edge ports do not pair up"
}
set side_from [expr {$list_top + $pin_edge_halo + $pin_keepout}]
set side_to [expr {$hist_bottom - $pin_edge_halo - $pin_keepout}]
spread $west_names west $side_pin_layer $side_from $side_to 0.42
spread $east_names east $side_pin_layer $side_from $side_to 0.42

# Place the rest on the south edge, east of the list SRAMs
# The clock and the root gate enable sit together, so that the top's enable flop is next to the clock pin.
set order {scan_* test_mode mbist_* core_rst_n core_clk pwr_clk_en pwr_* frame_* part_id* west_en east_en cfg_* res_*}
set south_names {}
foreach pattern $order {
  set matched [lsearch -all -inline -glob $south $pattern]
  lappend south_names {*}[sorted_ports $matched]
  set south [lsearch -all -inline -not -glob $south $pattern]
}
if {[llength $south]} {
  error "ports without an edge: $south"
}
spread $south_names south $edge_pin_layer [expr {$list_right + $pin_keepout}] [expr {$core_right - $pin_keepout}] 0.48

# Report and save
puts [format "Core %.0f um2, utilization %.1f%% as placed" [expr {$core_width * $core_height}] \
  [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]
write_db $build/floorplan.odb
