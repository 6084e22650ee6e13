# Hand-off read-back session

set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set out $::env(CHECK_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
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

# Read the kit's Liberty of the corner and the partition's view
set kit_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $kit_views $corner] cell_view sram_view
puts "Reading the $corner Liberty"
strict "Liberty" read_liberty $platform/lib/$cell_view.lib
foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  strict "Liberty" read_liberty $platform/lib/${sram}_$sram_view.lib
}
if {$design eq "mrr_top"} {
  strict "partition Liberty" read_liberty $views/mrr_resolver/mrr_resolver_$corner.lib
}

# Read the netlist, its parasitics and the mode's constraints
puts "Reading $views/$design/$design.v"
strict "netlist" read_verilog $views/$design/$design.v
strict "link" link_design -no_black_boxes $design
puts "Reading $views/$design/${design}_$corner.spef"
strict "SPEF" read_spef $views/$design/${design}_$corner.spef
set sdc $views/$design/$design.$mode.$corner.sdc
puts "Reading $sdc"
strict "SDC" read_sdc $sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Check that every loaded net is annotated
# A driver without loads has no parasitics to annotate, such as an input that the design leaves unread.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  fail "report_parasitic_annotation gave no counts"
}
set missing {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  # Take a port's net by the port's name
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
    [get_ports -quiet -of_objects $net -filter "direction==output"]]
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "Parasitics: [llength $missing] loaded drivers unannotated, $unloaded drivers without loads"
if {[llength $missing]} {
  set file [open $out/unannotated.txt w]
  puts $file [join $missing \n]
  close $file
  fail "[llength $missing] loaded nets without parasitics, first [lindex $missing 0] (see $out/unannotated.txt)"
}

# Check that every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set unconstrained [sta::redirect_string_end]
set file [open $out/check_setup.txt w]
puts -nonewline $file $unconstrained
close $file
if {[string trim $unconstrained] ne ""} {
  fail "check_setup reports unclocked or unconstrained paths (see $out/check_setup.txt)"
}
puts "Constraints: every endpoint constrained"

# Measure slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "Setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > $out/hold.rpt

# Write the slack of every endpoint
set file [open $out/endpoints.tsv w]
foreach side {max min} {
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $file [format "%s\t%s\t%.6f" $side [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
}
close $file
puts [format "RESULT SLACK %.6f %.6f %.6f %.6f" $setup_wns $setup_tns $hold_wns $hold_tns]
