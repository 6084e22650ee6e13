# Timing and electrical ECO on the routed database

source flow/scripts/load.tcl

# Take the database of the stage or round before
# A round's own wires are timed on estimates until they are routed, so a second round repairs what the first one
# left, on its extracted parasitics.
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
read_db $build/$from.odb
read_libraries
set ::clock_tree_built 1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]
file mkdir $build/reports

# Read the routed wires' parasitics, then the constraints on them
# The stage before extracted them after saving its database. Extraction here would change the wires that the router
# reads again below (DRT-1010). The SDC's loads reach the timer only once the parasitics are read after them.
read_corner_parasitics $build/reports/$from.spef {slow fast}
read_constraints
read_corner_parasitics $build/reports/$from.spef {slow fast}
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Track the edits for incremental global routing
# Nets made before this point get no guides and stay unrouted.
global_route -start_incremental

# Put each partition driver back beside the partition pin that it drives
# The floorplan places one buffer under each partition's pins on every net shared by partitions, but the global
# placer pulled some toward their source: the one for u_part3's test_mode sat 1.4 mm from its pin, and its wire
# gave a 0.59 ns edge at slow against the view's 0.20 ns. Legalization below seats the moved drivers.
set drivers_moved 0
foreach inst [$block getInsts] {
  if {![string match partition_driver_* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  foreach iterm [$output getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} continue
    set pin [$iterm getBBox]
    lassign [$inst getLocation] x y
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    # Only pins on the partition's south edge face the band
    if {[$pin yMin] > [[$macro getBBox] yMin] || abs($x - $pin_x) + abs($y - [$pin yMin]) < [dbu 50.0]} continue
    $inst setLocation $pin_x [expr {[[$macro getBBox] yMin] - [dbu 15.0]}]
    incr drivers_moved
  }
}
puts "Partition drivers moved back beside their pins: $drivers_moved"

# Give a register with a slow clock edge a clock buffer of its own
# The tree builder leaves a few registers on nets that also drive the next level's buffers, or on leaf nets that
# span hundreds of microns. Sign-off allows 150 ps of clock slew at the typical corner, which is about 0.18 ns at slow
# here. A buffer beside such a register gives it a sharp edge. The others stay, since a buffer delays their clock by
# up to 0.2 ns and opens hold misses on their scan paths.
set clock_slew_limit 0.17
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set clock_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]]} {
      lappend registers $iterm
    }
  }
  foreach iterm $registers {
    set register [$iterm getInst]
    set slew [get_property [get_pins [$register getName]/CLK] slew_max]
    if {$slew <= $clock_slew_limit} continue
    set name [string map {. _ / _ \\ _ \[ _ \] _ $ _} [$register getName]]
    set buffer [odb::dbInst_create $block $clock_buffer clock_leaf_$name]
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clock_leaf_net_$name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $iterm disconnect
    $iterm connect $leaf
    incr clock_leaves
  }
}
global_connect
puts "Clock buffers for registers with slow clock edges: $clock_leaves"

# Buffer each macro output whose net breaks a slew or load limit
# The resizer neither sizes nor buffers a net that a macro drives, so a partition output or an SRAM read pin with a
# long net keeps its slow edge. A buffer at the driving pin takes the whole net, and the repair below can then
# split it further.
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::teeStringEnd]
set heavy {}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [[[$other getInst] getMaster] isBlock]} {
      dict set heavy [[$iterm getNet] getName] $other
    }
  }
}
# Add the top's SRAM read nets within 10% of their load limit
# The next round's routing can add to a read net that this round judged: an east FIFO read pin ended at 64.9 fF
# against 64 fF, which report_check_types did not list as a violator. The partition's read pins end under the limit.
set read_load_limit 0.064
if {$design eq "mrr_top"} {
  foreach pin [get_pins -quiet -hierarchical */A_DOUT*] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> load]} {
      error "no load read for [get_full_name $pin]"
    }
    if {$load <= 0.9 * $read_load_limit} continue
    set name [get_full_name $pin]
    set split [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm [string range $name [expr {$split + 1}] end]]
    dict set heavy [[$iterm getNet] getName] $iterm
  }
}
set output_buffer [[ord::get_db] findMaster sg13g2_buf_8]
dict for {name driver} $heavy {
  set net [$driver getNet]
  set label [string map {. _ / _ \\ _ \[ _ \] _ $ _} $name]
  set buffer [odb::dbInst_create $block $output_buffer output_buffer_$label]
  set box [$driver getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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
}
global_connect
puts "Buffers at macro outputs: [dict size $heavy]"

# Split the top's slow long wires on critical paths with a repeater halfway
# repair_design judges a wire by its slew and load limits, which a sg13g2_buf_16 meets on 1.5 mm of Metal3 while the
# far end's 0.5 ns edge slows the next cell by 0.3 ns. scan_in[0] reached u_part0 0.102 ns late at slow through such a
# net, which repair_timing could not buffer again (RSZ-0075); a repeater halfway gave +0.021 ns. Long wires on paths
# with slack are left alone, since a repeater there only adds its own delay, unless their far end breaks the slew
# limit: a sg13g2_nand2_2 driving 1.2 mm kept a 2.78 ns edge through three rounds of repair_design. A critical wire
# needs only 300 um: an sg13g2_o21ai_1 on 355 um of the band gave a 1.59 ns edge on a path that missed by 0.26 ns.
set over_limit {}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  dict set over_limit $name 1
}
set repeater [[ord::get_db] findMaster sg13g2_buf_16]
set long_wire [dbu 1000.0]
set critical_wire [dbu 300.0]
set critical_slack 0.05
set slow_edge 0.3
set repeaters 0
if {$design eq "mrr_top"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [regexp {^(clk|clock|delaynet)} [$net getName]]} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    lassign [$net getITerms] driver load
    if {![$driver isOutputSignal]} {
      lassign [list $load $driver] driver load
    }
    if {![$driver isOutputSignal] || ![$load isInputSignal] || [[[$driver getInst] getMaster] isBlock]} continue
    set near_end [$driver getBBox]
    set far_end [$load getBBox]
    set length [expr {abs([$near_end xMin] - [$far_end xMin]) + abs([$near_end yMin] - [$far_end yMin])}]
    if {$length < $critical_wire} continue
    set name [[$load getInst] getName]/[[$load getMTerm] getName]
    set pin [get_pins $name]
    set critical [expr {[get_property $pin slack_max] < $critical_slack && [get_property $pin slew_max] > $slow_edge}]
    if {!($critical || ([dict exists $over_limit $name] && $length >= $long_wire))} continue
    set buffer [odb::dbInst_create $block $repeater repeater_${to}_$repeaters]
    $buffer setLocation [expr {([$near_end xMin] + [$far_end xMin]) / 2}] [expr {([$near_end yMin] + [$far_end yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    set far [odb::dbNet_create $block repeater_net_${to}_$repeaters]
    $load disconnect
    $load connect $far
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far
    incr repeaters
  }
  global_connect
}
puts "Repeaters on slow long wires: $repeaters"

# Size up the buffers that drive a net breaking a slew or load limit once routed
# repair_design judges a net that it has touched on an estimate of its wire, which misses a route round an SRAM. A
# buffer driving both list SRAMs' A_DIN pins round the upper one kept a 0.89 ns edge through three rounds.
set weak {}
foreach {line name} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  foreach other [[$iterm getNet] getITerms] {
    set driver [$other getInst]
    set master [[$driver getMaster] getName]
    if {![$other isOutputSignal] || [$driver getName] in $weak} continue
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      if {![catch {replace_cell [$driver getName] sg13g2_buf_8}]} {
        lappend weak [$driver getName]
      }
    } elseif {$design eq "mrr_top" && [regexp {^(sg13g2_\w+)_1$} $master -> function]
              && [[ord::get_db] findMaster ${function}_2] ne "NULL"} {
      # A gate at the top drove an SRAM enable up the band with a 0.65 ns edge against the pin's 0.60 ns
      if {![catch {replace_cell [$driver getName] ${function}_2}]} {
        lappend weak [$driver getName]
      }
    }
  }
}
puts "Buffers sized up on nets over a limit: [llength $weak]"

# Size up the buffers on reset paths that miss recovery
# A reset port buffer of the partition drove 0.22 pF of routed wire with a 1.4 ns edge. repair_timing sized it once, on
# an estimate of the wire that reads far lighter, and the path missed again once routed. The sizing here reads the
# routed parasitics, so it comes before the repairs that touch the nets.
set recovery_margin 0.05
sta::redirect_string_begin
report_checks -path_delay max -path_group asynchronous -group_path_count 200 -endpoint_path_count 1 \
  -slack_max $recovery_margin -scenes slow
set reset_paths [sta::redirect_string_end]
set sized {}
foreach {match inst master} [regexp -all -inline {(\S+)/X \((sg13g2_buf_[124])\)} $reset_paths] {
  if {$inst ni $sized} {
    if {[catch {replace_cell $inst sg13g2_buf_8} message]} {
      puts "Reset path buffer $inst kept: $message"
      continue
    }
    lappend sized $inst
  }
}
puts "Buffers sized up on reset paths: [llength $sized]"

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

# Repair on the corners' parasitics
# The margins cover the wires that the ECO itself adds, which are timed on estimates until they are routed. Hold
# gets the larger one because a new clock leaf moves its register's clock by up to 0.2 ns.
# A round judges the wires that it adds or moves on estimates until they are routed. With 10%, two of the top's FIFO
# read registers ended at 310 and 305 fF against 300 fF once routed, and 20% closed them. The partition closed with 10%.
set electrical_margin [expr {$design eq "mrr_top" ? 20 : 10}]
set setup_margin 0.05
set hold_margin 0.08
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
# At the top, a pin swap left the swapped net on wire load models (EST-0027), and repair_timing took a path that
# missed by 0.26 ns as met in each of three rounds.
set swaps [expr {$design eq "mrr_top" ? "-skip_pin_swap" : ""}]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 {*}$swaps

# Legalize the new and resized cells
# At the top, repair can drop a buffer on a wire that runs up a channel, a plain keep-out, and the band's rows lie up
# to 960 um away: one on u_part1's west_out_ready sat 460 um up channel 1.
fence_cells
if {$design eq "mrr_top"} {
  detailed_placement -max_displacement $max_displacement
} else {
  detailed_placement
}
check_placement -verbose

# Unroute the nets of every new, resized or moved cell
set touched {}
set changes {added 0 resized 0 moved 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict incr changes added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict incr changes resized
  } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict incr changes moved
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO cells: [dict get $changes added] added, [dict get $changes resized] resized, [dict get $changes moved] moved, nets rerouted: [dict size $touched]"
global_route -end_incremental -congestion_report_file $build/reports/congestion_$to.rpt

# Route the touched nets and repair antennas
set drc_report $build/reports/${to}_drc.rpt
file delete $drc_report
set last_iteration 20
set rounds 0
if {[dict size $touched]} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $last_iteration -verbose 1
  while {[check_antennas] && $rounds < 3} {
    # The diodes are legalized inside repair_antennas, where a fence keeps them out of its rows: on the top's
    # histogram nets, whose pins lie in the port strip, eight of them found no site (DPL-0036). The fences are
    # lifted around it.
    set fences [lift_fences]
    repair_antennas sg13g2_antennanp -iterations 1
    restore_fences $fences
    detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $last_iteration -verbose 1
    incr rounds
  }
}
set antennas [check_antennas -report_file $build/reports/${to}_antennas.rpt]
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "Router violations: $violations, antenna violations: $antennas after $rounds rounds of repair"

# Check that every net with a driver and a load has wires
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "Unrouted nets: [llength $unrouted]"
check_placement -verbose
report_design_area
write_db $build/$to.odb

# Report timing on extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/$to.spef
read_corner_parasitics $build/reports/$to.spef {slow fast}
report_corners
record_stage $to $changes
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/${to}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/${to}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {$violations || $antennas || [llength $unrouted]} {
  error "the ECO left $violations router violations, $antennas antenna violations and [llength $unrouted] unrouted nets: [lrange $unrouted 0 9]"
}
