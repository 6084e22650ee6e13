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

# Size up the partition's output buffers that sit far from their pins
# The top's flow cannot repair a net between two partitions, and a partition input accepts 1.0 ns. The buffer of
# u_part2's west_out_valid, an sg13g2_buf_1 placed 290 um from its pin, gave 1.08 ns at u_part1/east_in_valid.
if {$design eq "mrr_resolver"} {
  set far_outputs 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
    set pin [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^sg13g2_buf_[12]$} [[$driver getMaster] getName]]} continue
      set cell [$driver getBBox]
      set distance [expr {abs([$pin xMin] - ([$cell xMin] + [$cell xMax]) / 2) + abs([$pin yMin] - ([$cell yMin] + [$cell yMax]) / 2)}]
      if {$distance > [dbu 100.0] && ![catch {replace_cell [$driver getName] sg13g2_buf_4}]} {
        incr far_outputs
      }
    }
  }
  puts "Output buffers over 100 um from their pins sized up: $far_outputs"
}

# List the pins that break a slew or load limit once routed
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set violators [utl::teeStringEnd]

# Size up the drivers of nets that break a slew or load limit once routed
# repair_design judges a net on an estimate of its wire, which misses a detour of the router. A histogram SRAM's A_DIN
# ended at its 0.60 ns limit, and the east FIFO's A_BIST_WEN at 0.66 ns behind an sg13g2_buf_8 whose 383 um of pins
# took 1,484 um of wire, so buffers go up to sg13g2_buf_8 and that one to sg13g2_buf_16. A macro pin whose driver is
# already an sg13g2_buf_16 gets a buffer of its own beside it: the next round left the same FIFO's A_BIST_MEN at
# 0.40 ns against 0.38 ns at fast, behind 1,669 um of wire.
set weak {}
set buffered {}
set gated {}
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_8]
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
    if {$master eq "sg13g2_buf_16" && [[$inst getMaster] isBlock] && $name ni $buffered} {
      set label [string map {. _ / _ \\ _ \[ _ \] _ $ _} $name]
      set buffer [odb::dbInst_create $block $pin_buffer pin_buffer_$label]
      set box [$iterm getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      set near [odb::dbNet_create $block pin_net_$label]
      [$buffer findITerm A] connect [$iterm getNet]
      $iterm disconnect
      $iterm connect $near
      [$buffer findITerm X] connect $near
      lappend buffered $name
      break
    } elseif {[regexp {^sg13g2_buf_([1248])$} $master -> drive]} {
      if {![catch {replace_cell [$driver getName] [expr {$drive == 8 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]}]} {
        lappend weak [$driver getName]
      }
    } elseif {$design eq "mrr_top" && [regexp {^(sg13g2_\w+)_1$} $master -> function]
              && [[ord::get_db] findMaster ${function}_2] ne "NULL"} {
      # A gate at the top drove an SRAM enable up the band with a 0.65 ns edge against the pin's 0.60 ns
      if {![catch {replace_cell [$driver getName] ${function}_2}]} {
        lappend weak [$driver getName]
      }
    } elseif {$design eq "mrr_top" && ![[$driver getMaster] isBlock] && ![regexp {^sg13g2_buf_} $master]} {
      # A gate with no stronger size gets a buffer beside its output that takes its loads. An sg13g2_o21ai_1 drove
      # 372 um east across the band, which the router took round to 0.36 pF, with a 5.36 ns edge against 2.5 ns;
      # the kit has no stronger o21ai. A second electrical repair at the top's global route, as the partition has,
      # put 281 buffers on 177 nets, legalization moved one of them 987 um, and the incremental global route that
      # followed had not ended 12 minutes later.
      set label [string map {. _ / _ \\ _ \[ _ \] _ $ _} [$driver getName]]
      set buffer [odb::dbInst_create $block $pin_buffer gate_buffer_$label]
      set box [$other getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      set net [$other getNet]
      set far [odb::dbNet_create $block gate_net_$label]
      foreach load [$net getITerms] {
        if {$load ne $other} {
          $load disconnect
          $load connect $far
        }
      }
      foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $far
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $far
      lappend weak [$driver getName] [$buffer getName]
      lappend gated [$driver getName]
      break
    }
  }
}
global_connect
puts "Drivers sized up on nets over a limit: [expr {[llength $weak] - 2 * [llength $gated]}], macro pins given a buffer: [llength $buffered], gates given a buffer: [llength $gated]"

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
# The margins cover the wires that the ECO itself adds, which are timed on estimates until they are routed.
# A round judges the wires that it adds or moves on estimates until they are routed. With 10%, two of the top's FIFO
# read registers ended at 310 and 305 fF against 300 fF once routed, and 20% closed them. The partition closed with 10%.
set electrical_margin [expr {$design eq "mrr_top" ? 20 : 10}]
# The top keeps a setup margin of 0.150 ns at sign-off, which reads within 0.004 ns of this timing. Under a margin of
# 0.05 ns its path from the east FIFO through the merge to the west FIFO ended at +0.145 ns.
set setup_margin [expr {$design eq "mrr_top" ? 0.17 : 0.05}]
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
