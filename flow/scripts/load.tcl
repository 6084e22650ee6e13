# Shared stage setup

set design $::env(DESIGN)
set build $::env(BUILD)

# Keep quiet about the spare cells, which are do-not-touch and wired to the supplies when placed
suppress_message ODB 383
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/$design/settings.tcl

proc read_lefs {} {
  global platform srams blocks build
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $srams {
    read_lef $platform/lef/$sram.lef
  }
  foreach block $blocks {
    read_lef [file dirname $build]/$block/abstract/$block.lef
  }
}

# Copy an SRAM view with a usable output load limit
# The kit gives A_DOUT a max_capacitance of 6.4e-14 in a file whose unit is the picofarad, which stops repair_design
# (RSZ-0169). The copy takes the last point of the pin's load table, 0.064 pF, which the SDC also sets.
proc sram_view {path} {
  global build
  file mkdir $build/views
  set copy $build/views/[file tail $path]
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

# Read the views of some corners
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_libraries {{corners {slow fast}}} {
  global platform srams blocks corner_views build
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_views $corner] cells sram_corner
    read_liberty -corner $corner $platform/lib/$cells.lib
    foreach sram $srams {
      read_liberty -corner $corner [sram_view $platform/lib/${sram}_$sram_corner.lib]
    }
    foreach block $blocks {
      read_liberty -corner $corner [file dirname $build]/$block/abstract/${block}_$corner.lib
    }
  }
}

# Run a command and stop on any warning it prints
proc strict {args} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $args} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  set warnings [regexp -all -line {^\[WARNING} $log]
  if {$warnings} {
    error "[lindex $args 0]: $warnings warnings, treated as errors"
  }
  return $log
}

# Read the functional constraints
# The flow leaves scan_en and mbist_mode free, which the functional SDC holds at 0, so that the shift and BIST paths
# and the mode nets' own fan-out are repaired along with the functional ones.
proc read_constraints {} {
  global sdc
  read_corner_constraints $sdc
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports mbist_mode]
  # mbist_mode is a static mode pin, which every mode's SDC holds constant, so its paths need no setup repair while
  # its nets are still repaired for slew and load. Hold stays timed, so that no endpoint is left unconstrained.
  set_false_path -setup -from [get_ports mbist_mode]
  # The flow times scan_en against core_clk, whose tree at the top is about 4 ns longer than apb_clk's, and at the
  # functional period that gap fails every APB register. Shift mode runs both clocks at 40 ns and times these paths.
  if {[llength [get_clocks -quiet apb_clk]]} {
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks apb_clk]
  }
  read_layer_rc
}

# Set the wire parasitics of the estimates
# The layer values are fitted to extraction and carry sign-off's capacitance scale of each corner.
proc read_layer_rc {} {
  source flow/layer_rc.tcl
}

# Read an SDC with the port budgets counted as sign-off counts them at each corner
# Sign-off loads one corner at a time, and at_mean_arrival then takes the register nearest that corner's mean arrival.
# With both corners loaded it takes the one nearest both means, which at the top lay 0.28 to 0.31 ns from sign-off's
# at slow. OpenSTA keeps one reference pin for a port and clock edge, however the early and late budgets are given. The
# flow takes a register whose arrival lies within 5 ps of sign-off's register at both corners. Where none does, it
# takes the clock pin whose arrivals differ between the corners as sign-off's two registers do, and moves each budget
# by the pin's distance from sign-off's register at the corner that the budget binds: late budgets at slow, early
# ones at fast. The SDC must be read once the parasitics that set these arrivals are in place.
proc read_corner_constraints {file} {
  set ::port_references {}
  foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_shared
    proc $command {args} [string map [list COMMAND $command] {
      set at [lsearch -exact $args -reference_pin]
      if {$at < 0 || [llength [sta::scenes]] < 2} {
        return [COMMAND_shared {*}$args]
      }
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      set reference [port_reference $clock]
      set args [lreplace $args $at [expr {$at + 1}] -reference_pin [dict get $reference pin]]
      set value_at [lsearch -regexp $args {^-?[0-9.]+$}]
      set value [lindex $args $value_at]
      foreach side {max min} {
        if {"-$side" ni $args && "-[expr {$side eq "max" ? "min" : "max"}]" in $args} continue
        set shift [sta::time_sta_ui [dict get $reference COMMAND_$side]]
        set call [lreplace $args $value_at $value_at [expr {$value + $shift}]]
        if {"-$side" ni $call} {
          lappend call -$side
        }
        COMMAND_shared {*}$call
      }
    }]
  }
  set failed [catch {strict read_sdc $file} message options]
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename ${command}_shared $command
  }
  return -options $options $message
}

# Give a pin's early and late clock arrival at each corner
proc arrival_edges {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key name corner edge
      if {$name eq $clock && $edge eq "rise"} {
        dict set found $side $corner $time
      }
    }
  }
  foreach side {min max} {
    foreach corner {slow fast} {
      if {![dict exists $found $side $corner]} {
        return {}
      }
    }
  }
  return $found
}

# Find the reference pin of a clock's port budgets and the shift of each kind of budget
proc port_reference {clock} {
  if {[dict exists $::port_references $clock]} {
    return [dict get $::port_references $clock]
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  foreach {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $name slow] && [dict exists $rising $name fast]} {
      dict set arrivals $pin [dict get $rising $name]
    }
  }
  if {![dict size $arrivals]} {
    error "no register of $name to count port budgets from"
  }

  # Rank as at_mean_arrival does with one corner loaded
  set chosen {}
  foreach corner {slow fast} {
    set ranked {}
    dict for {pin times} $arrivals {
      lappend ranked [list [expr {abs([dict get $times $corner] - [dict get $means $corner])}] [sta::get_full_name $pin] $pin]
    }
    dict set chosen $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }

  # Take a register within 5 ps of both as it is
  set ranked {}
  dict for {pin times} $arrivals {
    set off 0.0
    foreach corner {slow fast} {
      set target [dict get $arrivals [dict get $chosen $corner] $corner]
      set off [expr {max($off, abs([dict get $times $corner] - $target))}]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  if {$off <= 5e-12} {
    puts [format "Port reference %s: %s, within %.4f ns of sign-off's register at both corners" $name $label \
      [sta::time_sta_ui $off]]
    set reference [dict create pin $pin set_input_delay_max 0 set_input_delay_min 0 set_output_delay_max 0 \
      set_output_delay_min 0]
    dict set ::port_references $clock $reference
    return $reference
  }

  # Otherwise match the difference between the corners over every register and clock buffer input
  set slow_edges [arrival_edges [dict get $chosen slow] $name]
  set fast_edges [arrival_edges [dict get $chosen fast] $name]
  set late_spread [expr {[dict get $fast_edges max fast] - [dict get $slow_edges max slow]}]
  set early_spread [expr {[dict get $slow_edges min slow] - [dict get $fast_edges min fast]}]
  set candidates [dict keys $arrivals]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend candidates [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set ranked {}
  foreach candidate $candidates {
    set edges [arrival_edges $candidate $name]
    if {![dict size $edges]} continue
    set late_error [expr {[dict get $edges max fast] - [dict get $edges max slow] - $late_spread}]
    set early_error [expr {[dict get $edges min slow] - [dict get $edges min fast] - $early_spread}]
    lappend ranked [list [expr {max(abs($late_error), abs($early_error))}] [sta::get_full_name $candidate] $candidate $edges]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin edges
  set reference [dict create pin $pin \
    set_input_delay_max [expr {[dict get $slow_edges max slow] - [dict get $edges max slow]}] \
    set_input_delay_min [expr {[dict get $fast_edges min fast] - [dict get $edges min fast]}] \
    set_output_delay_max [expr {[dict get $edges min slow] - [dict get $slow_edges min slow]}] \
    set_output_delay_min [expr {[dict get $edges max fast] - [dict get $fast_edges max fast]}]]
  puts [format "Port reference %s: %s, input budgets moved by %+.4f ns late and %+.4f ns early, output budgets by %+.4f and %+.4f ns, %.4f ns off sign-off at fast setup and slow hold" \
    $name $label [sta::time_sta_ui [dict get $reference set_input_delay_max]] \
    [sta::time_sta_ui [dict get $reference set_input_delay_min]] [sta::time_sta_ui [dict get $reference set_output_delay_max]] \
    [sta::time_sta_ui [dict get $reference set_output_delay_min]] [sta::time_sta_ui $off]]
  dict set ::port_references $clock $reference
  return $reference
}

# Fence cells into the regions that the floorplan keeps for them
# Cells that a stage adds join no group, so each stage calls this before it legalizes. A region's members are the
# cells on the nets that its rule names, and every other cell is kept out of it.
proc fence_cells {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set rule [fence_rule [$group getName]]
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {[{*}$rule $inst]} {
        $group addInst $inst
        incr added
      }
    }
    # Add the buffers whose every load is a member, such as a hold buffer in front of a member
    set growing 1
    while {$growing} {
      set growing 0
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]
            && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {![llength $loads] || [llength [$output getBTerms]]} continue
        if {[lsearch -exact [lmap load $loads {expr {[$load getGroup] eq $group}}] 0] < 0} {
          $group addInst $inst
          incr added
          set growing 1
        }
      }
    }
    set moved [seat_members $group]
    puts "Fence [$group getName]: $added cells added, [llength [$group getInsts]] in all, $moved moved into it"
  }
}

# Move the members of a fence that lie outside it to its nearest point
# A member on a macro pin goes opposite that pin, so that legalization spreads the members along the macro's pin
# edge rather than piling them up where the fence is nearest to where the global placer left them.
proc seat_members {group} {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set moved 0
  foreach inst [$group getInsts] {
    set location [$inst getLocation]
    lassign $location x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] isBlock]} {
          set pin [$other getBBox]
          set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        }
      }
    }
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
    set inside [expr {[lindex $location 0] >= [$box xMin] && [lindex $location 0] + $width <= [$box xMax]
      && [lindex $location 1] >= [$box yMin] && [lindex $location 1] + $height <= [$box yMax]}]
    if {!$inside} {
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# Take the fences off around global placement and put them back
# The global placer rejects a fence whose rows it shares with the rest of the core (GPL-0301, most of its area counted
# as fixed), so only legalization sees them.
proc lift_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    lappend fences [list [$group getName] [$region getRegionType] $boxes [$group getInsts]]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  set block [ord::get_db_block]
  foreach fence $fences {
    lassign $fence name type boxes members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
  }
}

proc fence_rule {name} {
  switch $name {
    port_strip {return on_histogram_net}
  }
  error "no rule for the fence $name"
}

# Tell whether a cell is a buffer or diode on a histogram net or ties a partition pin on the partition's north edge
# Only such cells go into the strip. Drawn into it, the ties of the FIFO SRAMs' BIST pins and of the west partition's
# unused inputs, and the power controller's registers that watch hist_valid, pulled their nets, clocks and scan
# chains 1 mm north across the partitions, and global routing overflowed.
proc on_histogram_net {inst} {
  global partition_master
  set master [[$inst getMaster] getName]
  set tie [string match sg13g2_tie* $master]
  if {!$tie && ![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]
      && $master ne "sg13g2_antennanp"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
      if {[string match hist* [$bterm getName]]} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      set macro [$other getInst]
      if {![[$macro getMaster] isBlock]} continue
      if {[string match hist_* [[$other getMTerm] getName]]} {
        return 1
      }
      if {$tie && [[$macro getMaster] getName] eq $partition_master
          && [[$other getBBox] yMax] >= [[$macro getBBox] yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Check that every endpoint is constrained
proc check_constraints {} {
  set log [strict check_setup -verbose]
  if {[string trim $log] ne ""} {
    error "check_setup found unconstrained or unclocked paths"
  }
}

proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Read extracted parasitics for each loaded corner
# The extraction rules are nominal. Sign-off takes 1.12 times their capacitance at the slow corner and 0.88 times at
# the fast one, so each corner reads a copy whose capacitance unit is scaled to match.
set capacitance_scale {slow 1.12 typ 1 fast 0.88}

proc read_corner_parasitics {spef corners {folder ""}} {
  global capacitance_scale
  set file [open $spef]
  set text [read $file]
  close $file
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    if {$folder ne ""} {
      file mkdir $folder
      set scaled $folder/[file tail $scaled]
    }
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corner] PF" copy]} {
      error "$spef has no capacitance unit of 1 PF"
    }
    set file [open $scaled w]
    puts -nonewline $file $copy
    close $file
    read_spef -corner $corner $scaled
  }
}

# Report each corner's worst slacks
proc report_corners {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "Timing %s: setup wns %.3f tns %.3f, hold wns %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Write the stage's timing as the flow reads it, for the correlation table
proc record_stage {name {figures {}}} {
  global build
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set figures setup_wns_$corner [format %.4f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    dict set figures setup_tns_$corner [format %.4f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    dict set figures hold_wns_$corner [format %.4f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  dict set figures setup_violators [sta::endpoint_violation_count max]
  dict set figures hold_violators [sta::endpoint_violation_count min]
  dict set figures slew_violators [sta::max_slew_violation_count]
  dict set figures capacitance_violators [sta::max_capacitance_violation_count]
  dict set figures cells [llength [[ord::get_db_block] getInsts]]
  file mkdir $build/reports
  set file [open $build/reports/$name.figures w]
  dict for {key value} $figures {
    puts $file "$key\t$value"
  }
  close $file
  puts "Stage $name: [join [lmap {key value} $figures {string cat $key = $value}] {, }]"
}

# Give each register on a clock net that runs round a macro or far across the core a leaf buffer of its own
# The tree builder takes no account of macros as it joins sinks, so a branch net above the upper list SRAM also
# clocked capture registers in the channel beneath it, and its wire ran 880 um round the SRAM to a 0.24 ns edge at
# slow. A buffer beside each such register drives it alone, and the repair that follows the tree sees its delay.
proc split_clock_leaves {reach} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $registers]} continue
    set box [$net getTermBBox]
    set far [expr {[$box dx] + [$box dy] > [dbu $reach]}]
    foreach macro $macros {
      set across [expr {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]
        && [$box yMin] < [$macro yMin] && [$box yMax] > [$macro yMax]}]
      set along [expr {[$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]
        && [$box xMin] < [$macro xMin] && [$box xMax] > [$macro xMax]}]
      if {$across || $along} {
        set far 1
      }
    }
    if {!$far} continue
    foreach iterm $registers {
      set register [$iterm getInst]
      set name [string map {. _ / _ \\ _ \[ _ \] _ $ _} [$register getName]]
      set buffer [odb::dbInst_create $block $master clock_leaf_$name]
      $buffer setLocation {*}[$register getLocation]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clock_leaf_net_$name]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      incr split
    }
  }
  global_connect
  return $split
}
