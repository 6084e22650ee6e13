# Port slack of the top

set role $::env(PORTS_ROLE)
set mode $::env(PORTS_MODE)
set corner $::env(PORTS_CORNER)
set out $::env(PORTS_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $kit_views $corner] cell_view sram_view

proc fail {message} {
  puts "RESULT FAIL $message"
  exit 1
}

if {[catch {
  if {$role eq "signoff"} {
    # Read the routed top as sign-off does: its SPEF, then the mode's SDC with the built trees, then the SPEF again
    puts "Reading the routed top at $corner in $mode"
    read_liberty $platform/lib/$cell_view.lib
    foreach sram {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
      read_liberty $platform/lib/${sram}_$sram_view.lib
    }
    read_liberty $::env(PORTS_PARTITION_VIEW)
    read_db $::env(PORTS_DATABASE)
    read_spef $::env(PORTS_SPEF)
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source $::env(PORTS_SDC)
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $::env(PORTS_SPEF)
  } else {
    # Time the view in its harness with the hand-off SDC, which gives the budgets as sign-off applied them
    puts "Reading the view $::env(PORTS_VIEW) at $corner in $mode"
    read_liberty $platform/lib/$cell_view.lib
    read_liberty $::env(PORTS_VIEW)
    read_verilog $::env(PORTS_HARNESS)
    link_design -no_black_boxes mrr_top_harness
    read_sdc $::env(PORTS_SDC)
  }
} message]} {
  fail "the session could not be set up: $message"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Take the worst path through each port on each side, with the check at its end
proc worst {direction port side} {
  set slack 1e30
  set check none
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end slack]]
    if {$value < $slack} {
      set slack $value
      set check [string map {" " _} [$end check_role]]
    }
  }
  return [list [expr {$slack > 1e29 ? "none" : [format %.6f $slack]}] $check]
}

set file [open $out w]
set count 0
foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach port $ports {
    set fields {}
    foreach side {max min} {
      lappend fields {*}[worst $direction $port $side]
    }
    puts $file "[expr {$direction eq "-from" ? "input" : "output"}]\t[get_full_name $port]\t[join $fields \t]"
    incr count
  }
}
close $file
puts [format "RESULT PORTS %d setup WNS %.3f hold WNS %.3f" $count [worst_slack -max] [worst_slack -min]]
