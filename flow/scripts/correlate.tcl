# Endpoint slacks for the correlation tables

source flow/scripts/load.tcl

set mode $::env(MODE)
set style $::env(STYLE)
set out $::env(CORRELATE_OUT)
set count 200

# Load the database as sign-off or as the flow reads it
# Sign-off loads one corner with its own extraction. The flow loads both corners with its stage's extraction scaled
# for each, and counts the port budgets from the register nearest sign-off's at both corners.
read_db $::env(DATABASE)
set ::clock_tree_built 1
if {$style eq "signoff"} {
  set corners [list $::env(CORNER)]
  read_libraries $corners
  strict read_spef $::env(SPEF)
  strict read_sdc constraints/$design.$mode.sdc
} else {
  set corners {slow fast}
  read_libraries $corners
  read_corner_parasitics $::env(SPEF) $corners $build
  if {[info exists ::env(SHARED_REFERENCE)]} {
    strict read_sdc constraints/$design.$mode.sdc
  } else {
    read_corner_constraints constraints/$design.$mode.sdc
  }
  read_corner_parasitics $::env(SPEF) $corners $build
}

# List the worst endpoints, or the slack at the endpoints that sign-off listed
proc path_ends {side corner args} {
  return [sta::find_timing_paths -path_delay $side -scenes [sta::find_scene $corner] -endpoint_path_count 1 {*}$args]
}

set file [open $out w]
foreach corner $corners {
  foreach side {max min} {
    if {$style eq "signoff"} {
      set ends [path_ends $side $corner -group_path_count $count -sort_by_slack]
    } else {
      set listed [split [string trim [exec cat $::env(ENDPOINTS).$side.$corner]] \n]
      set pins [lmap name $listed {expr {[llength [get_pins -quiet $name]] ? [get_pins $name] : [get_ports $name]}}]
      set ends [path_ends $side $corner -to $pins -group_path_count [expr {2 * [llength $pins]}]]
    }
    set slacks {}
    foreach end $ends {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
    set ranked [lsort -real -stride 2 -index 1 $slacks]
    if {$style eq "signoff"} {
      set ranked [lrange $ranked 0 [expr {2 * $count - 1}]]
    }
    foreach {pin slack} $ranked {
      puts $file "$side\t$corner\t$pin\t$slack"
    }
    puts "Endpoints $mode $corner $side: [expr {[llength $ranked] / 2}]"
  }
}

# Measure the clock's insertion and spread at the registers
if {$style eq "signoff"} {
  set corner [lindex $corners 0]
  lassign [::clock_arrival::measure core_clk] name pins means
  set times [lmap {pin latency} $pins {sta::time_sta_ui [dict get $latency $corner]}]
  puts $file [format "clock\t%s\tcore_clk\tmean %.4f min %.4f max %.4f" $corner \
    [sta::time_sta_ui [dict get $means $corner]] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $file
