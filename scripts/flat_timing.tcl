# Flat timing session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set design $::env(FLAT_DESIGN)
set out $::env(FLAT_OUT)
set dry_run [expr {[info exists ::env(FLAT_DRY_RUN)] && $::env(FLAT_DRY_RUN)}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set partitions {}
if {$design eq "mrr_top"} {
  set partitions {u_part0 u_part1 u_part2 u_part3}
}
file mkdir $out

proc fail {message} {
  puts "RESULT FAIL $message"
  exit 1
}

# Run a command and stop on any warning or error it reports
proc strict {label args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    fail "$label: $message"
  }
  set warnings [regexp -all -line {^Warning} $log]
  if {$warnings} {
    fail "$label: $warnings warnings"
  }
}

# Read the corner's Liberty
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cell_view sram_view
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
puts "Reading the $corner Liberty"
strict "Liberty" read_liberty $platform/lib/$cell_view.lib
foreach sram $macros {
  strict "Liberty" read_liberty $platform/lib/${sram}_$sram_view.lib
}

# Read and link the netlists
# Linking stops on an instance without a definition rather than making it a black box.
if {[llength $partitions]} {
  puts "Reading $::env(FLAT_PART_NETLIST)"
  strict "partition netlist" read_verilog $::env(FLAT_PART_NETLIST)
}
puts "Reading $::env(FLAT_NETLIST)"
strict "netlist" read_verilog $::env(FLAT_NETLIST)
strict "link" link_design -no_black_boxes $design

set leaves [get_cells -hierarchical * -filter "is_hierarchical==0"]
puts "Linked $design: [llength $leaves] leaf instances"
set counts [dict create]
foreach leaf $leaves {
  if {[regexp {^(u_part\d)/} [get_full_name $leaf] -> instance]} {
    dict incr counts $instance
  }
}
foreach instance $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "mrr_resolver"} {
    fail "$instance is not linked to the mrr_resolver netlist"
  }
  set count [expr {[dict exists $counts $instance] ? [dict get $counts $instance] : 0}]
  puts "  $instance: $count leaf instances"
  if {$count == 0} {
    fail "$instance holds no cells"
  }
}

# Read the parasitics
# At the top this is one SPEF of both levels, whose nets across the partition pins hold the wires of both sides.
if {$::env(FLAT_SPEF) ne ""} {
  puts "Reading $::env(FLAT_SPEF)"
  strict "SPEF" read_spef $::env(FLAT_SPEF)
}
foreach instance $partitions {
  if {$::env(FLAT_PART_SPEF) eq ""} break
  puts "Reading $::env(FLAT_PART_SPEF) into $instance"
  strict "SPEF of $instance" read_spef -path $instance $::env(FLAT_PART_SPEF)
}

# Check that every loaded net is annotated
# A dry run has no SPEF of the top, so it holds only the nets inside the partitions to it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set unloaded 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partly]} {
    set section [expr {$partly ne "" ? "partial" : "none"}]
    continue
  }
  # Skip the loads that the report lists under a partly annotated driver
  if {![regexp {^ (\S.*)$} $line -> name] || $section eq ""} continue
  if {$dry_run && ![regexp {^u_part\d/} $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  set loads 0
  set crosses 0
  # An output with no net, such as a spare cell's, drives nothing
  if {$net ni {"" NULL}} {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      set other_name [get_full_name $other]
      if {[get_property $other is_hierarchical]} {
        set crosses 1
      } elseif {$other_name ne $name && ([get_property $other direction] eq "input" || [string first / $other_name] < 0)} {
        incr loads
      }
    }
    $connected finish
  }
  if {!$loads} {
    incr unloaded
    continue
  }
  if {$dry_run && $crosses} continue
  if {$section eq "partial"} {
    incr partial
  }
  lappend missing $name
}
puts "Parasitics: [llength $missing] loaded drivers unannotated ($partial partly), $unloaded drivers without loads"
if {[llength $missing]} {
  set file [open $out/unannotated.txt w]
  puts $file [join $missing "\n"]
  close $file
  fail "[llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
}

# Count the port budgets from the level's own registers
# Sign-off sees each partition and SRAM as a macro, and its mean clock arrival leaves macros out. Linked flat, the
# registers inside the partitions would enter the mean, so each time the SDC sources the arrival helper, its
# register list is narrowed to the registers that sign-off averages.
proc own_registers {command code result operation} {
  if {$code || [file tail [lindex $command end]] ne "sdc.tcl" || [info procs ::clock_arrival::latencies] eq ""} return
  catch {rename ::clock_arrival::all_latencies {}}
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies [concat $skip $::macros]] {
      dict for {pin corners} $pins {
        if {[lindex [split [get_full_name $pin] /] 0] ni $::partitions} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave own_registers

# Read the mode's constraints
# With the tree built, the SDC propagates the clocks and counts the port budgets from the mean register clock arrival.
set ideal [expr {[info exists ::env(FLAT_IDEAL)] && $::env(FLAT_IDEAL)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
puts "Reading $::env(FLAT_SDC)"
strict "SDC" read_sdc $::env(FLAT_SDC)
trace remove execution source leave own_registers

# Set the analysis as sign-off does
foreach clock [all_clocks] {
  if {!$ideal && ![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach clock [all_clocks] {
  puts [format "  clock %s period %.4f ns, %s" [get_name $clock] [get_property $clock period] \
    [expr {[get_property $clock is_propagated] ? "propagated" : "ideal"}]]
}

# Read the references that sign-off chose
set signoff_references [dict create]
if {[info exists ::env(FLAT_SIGNOFF_TIMING)] && $::env(FLAT_SIGNOFF_TIMING) ne ""} {
  set file [open $::env(FLAT_SIGNOFF_TIMING)]
  foreach line [split [read $file] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      dict set signoff_references [lindex $fields 1] [lrange $fields 2 3]
    }
  }
  close $file
}

# Report each clock's reference beside sign-off's
# The arrival is midway between early and late at the register, as sign-off records it.
set references 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin $::clock_arrival::chosen($key)
  set name [get_full_name $pin]
  incr references
  if {[lindex [split $name /] 0] in $partitions || [get_property [$pin instance] ref_name] in $macros} {
    fail "port budgets of $clock count from $name, which sign-off does not average"
  }
  lassign [::clock_arrival::measure $clock] - registers means
  set mean [sta::time_sta_ui [lindex $means 1]]
  set arrival [sta::time_sta_ui [lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock] 1]]
  puts [format "  port budgets of %s count from %s at %.3f ns, mean of %d registers %.3f ns" \
    $clock $name $arrival [dict size $registers] $mean]
  if {[dict exists $signoff_references $clock]} {
    lassign [dict get $signoff_references $clock] signoff_pin signoff_arrival
  } else {
    lassign {- nan} signoff_pin signoff_arrival
  }
  puts [format "RESULT REFERENCE %s %s %s %s %.6f %s %s" $mode $corner $clock $name $arrival $signoff_pin $signoff_arrival]
}
if {!$ideal && $references == 0} {
  fail "the SDC sets no port budget against a register"
}

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set unconstrained [sta::redirect_string_end]
set file [open $out/check_setup.txt w]
puts -nonewline $file $unconstrained
close $file
if {[string trim $unconstrained] ne ""} {
  fail "check_setup reports unclocked or unconstrained paths (see $out/check_setup.txt)"
}

# Measure slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "Setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "RESULT SLACK %s %s %.6f %.6f %.6f %.6f" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]

# Write the slack of each endpoint of the top and each partition input
# A partition input takes the worst slack at the cells that it drives inside the partition, which is what the
# partition's timing view checks at its pin.
if {[info exists ::env(FLAT_ENDPOINTS)] && $::env(FLAT_ENDPOINTS)} {
  set file [open $out/endpoints.tsv w]
  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set name [get_full_name [$path_end pin]]
      if {[lindex [split $name /] 0] ni $partitions} {
        puts $file [format "%s\t%s\t%.6f" $side $name [sta::time_sta_ui [$path_end slack]]]
      }
    }
  }
  # Take the worst path through each partition input's loads
  # The pins' own slack property read up to 0.32 ns more than the worst path through them.
  set inputs 0
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "input" || [get_full_name $pin] eq "$instance/core_clk"} continue
      # Take the net inside the partition, which has the name of its pin
      set loads {}
      foreach other [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {[string match $instance/* [get_full_name $other]] && ![get_property $other is_hierarchical]
            && [get_property $other direction] eq "input"} {
          lappend loads $other
        }
      }
      incr inputs [expr {[llength $loads] > 0}]
      if {![llength $loads]} continue
      foreach side {max min} {
        set ends [find_timing_paths -through $loads -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
          puts $file [format "%s\t%s\t%.6f" $side [get_full_name $pin] [sta::time_sta_ui [[lindex $ends 0] slack]]]
        }
      }
    }
  }
  close $file
  puts "Endpoints: slack written to $out/endpoints.tsv, $inputs partition inputs with loads"
}

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 3 > $out/hold.rpt
report_check_types -violators -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  -min_pulse_width -digits 3 > $out/violators.rpt
foreach side {max min} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
    lappend ends [list [sta::time_sta_ui [$path_end slack]] [$path_end check_role] [get_full_name [$path_end pin]] \
      [get_full_name [[[$path_end path] start_path] pin]]]
  }
  set ends [lsort -real -index 0 $ends]
  foreach entry [lrange $ends 0 4] {
    puts [format "  worst %-8s %8.3f ns at %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
  }
  if {[llength $ends]} {
    lassign [lindex $ends 0] slack role end start
    puts [format "RESULT WORST %s %s %s %.6f %s %s %s" $mode $corner $side $slack [string map {" " _} $role] $start $end]
  }
}

# Name where a pin lies: a top port, the top's logic or a partition
proc owner {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_part\d)/} $name -> instance]} {
    return $instance
  }
  if {[string first / $name] < 0} {
    return port
  }
  return top
}

# Name the kind of crossing from the owners of its start and end
proc crossing {from to} {
  set names {port "input port" top top}
  set source [expr {[dict exists $names $from] ? [dict get $names $from] : "partition"}]
  set names {port "output port" top top}
  set target [expr {[dict exists $names $to] ? [dict get $names $to] : "partition"}]
  if {$from eq $to && $from eq "top"} {
    return "top through partition"
  }
  if {$from eq $to && $from ne "port"} {
    return "partition through top"
  }
  return "$source to $target"
}

# Report the paths that cross a partition boundary
# These paths are timed here on both levels' cells and wires at once, which the partition's views can hide.
if {[llength $partitions]} {
  set boundary {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[get_full_name $pin] ne "$instance/core_clk"} {
        lappend boundary $pin
      }
    }
  }
  puts "Crossing paths through [llength $boundary] partition pins"
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set worst [dict create]
    set count [dict create]
    set total [dict create]
    foreach path_end [find_timing_paths -through $boundary -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start [[[$path_end path] start_path] pin]
      set end [$path_end pin]
      set kind [crossing [owner $start] [owner $end]]
      set role [$path_end check_role]
      if {$role ni {setup hold "output setup" "output hold"}} {
        append kind " ($role)"
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      dict incr count $kind
      if {![dict exists $total $kind]} {
        dict set total $kind 0.0
      }
      if {$slack < 0} {
        dict set total $kind [expr {[dict get $total $kind] + $slack}]
      }
      if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $start $end]
      }
    }
    set report $out/crossing_$check.rpt
    file delete $report
    foreach kind [lsort [dict keys $worst]] {
      lassign [dict get $worst $kind] slack start end
      puts [format "  %-5s %-35s %5d endpoints, worst %8.3f ns, TNS %8.3f ns: %s to %s" $check $kind \
        [dict get $count $kind] $slack [dict get $total $kind] [get_full_name $start] [get_full_name $end]]
      puts [format "RESULT CROSSING %s %s %s %s %d %.6f %.6f %s %s" $mode $corner $check [string map {" " _} $kind] \
        [dict get $count $kind] $slack [dict get $total $kind] [get_full_name $start] [get_full_name $end]]
      set file [open $report a]
      puts $file "$kind, $check"
      close $file
      report_checks -from $start -to $end -through $boundary -path_delay $side -format full_clock_expanded \
        -fields {slew capacitance fanout input_pin} -digits 3 >> $report
    }
  }
}

puts "RESULT DONE $mode $corner"
