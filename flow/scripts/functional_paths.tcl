# Worst paths with and without the scan ports

source flow/scripts/load.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(PATHS_OUT)

# Load the routed database as sign-off does, one corner with its extraction
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_libraries [list $corner]
strict read_spef $::env(SPEF)
strict read_sdc constraints/$design.$mode.sdc

# Tell a path that starts at a scan input or ends at a scan output
# Such a path carries no functional data. A mode that holds scan_en at 0 still times scan_in into the first register
# of each chain, since the scan flop's setup check on its scan data pin does not depend on the enable.
proc on_scan_port {pin} {
  expr {[$pin is_top_level_port] && [string match scan_* [get_full_name $pin]]}
}

# Rank the endpoints and find the worst path of each kind
set side [expr {$corner eq "fast" ? "min" : "max"}]
set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set worst {}
set functional {}
set scan_worse 0
foreach end $ends {
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  set slack [get_property $end slack]
  if {![llength $worst]} {
    set worst [list $from $to $slack]
  }
  if {[on_scan_port $from] || [on_scan_port $to]} {
    if {![llength $functional]} {
      incr scan_worse
    }
    continue
  }
  set functional [list $from $to $slack]
  break
}
if {![llength $functional]} {
  error "no functional path in $mode at $corner"
}

# Report both paths in full
set file [open $out w]
foreach {label entry} [list "Worst path" $worst "Worst functional path" $functional] {
  lassign $entry from to slack
  puts $file [format "%s (%s, %s, %s): %s to %s, slack %.4f ns" $label $mode $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name $from] [get_full_name $to] $slack]
}
puts $file "Endpoints on scan paths ranked above the worst functional path: $scan_worse\n"
close $file
foreach entry [list $worst $functional] {
  lassign $entry from to
  report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $out
}
puts [exec head -3 $out]
