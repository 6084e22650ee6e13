# Hand-off Liberty

source flow/scripts/load.tcl

set corner $::env(CORNER)
set database $::env(DATABASE)
set signoff_run $::env(SIGNOFF_RUN)
set views $::env(HANDOFF)/$design

# Check that sign-off extracted this database
if {[catch {exec cmp -s $signoff_run/layout/final.odb $database}]} {
  error "$signoff_run holds parasitics of another layout than $database; run sign-off on $design again"
}
set spef [glob $signoff_run/parasitics/${corner}_*.spef]

# Load one corner
# With several corners loaded, the fast view gets the slow corner's clock-to-output and hides hold misses.
read_db $database
lassign [dict get $corner_views $corner] cells sram_corner
read_liberty $platform/lib/$cells.lib
foreach sram $srams {
  read_liberty [sram_view $platform/lib/${sram}_$sram_corner.lib]
}
foreach block $blocks {
  read_liberty $::env(HANDOFF)/$block/${block}_$corner.lib
}
read_spef $spef

# Read the constraints without drivers
# write_timing_model would count the input driver's delay into every arc. The top's SDC sets its drivers
# unconditionally, so the command does nothing while the SDC is read.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
strict read_sdc constraints/$design.func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# Read the parasitics again
# The SDC's clock arrivals leave each net's reduced model in the timer, which the new loads do not reach until then.
read_spef $spef
puts [format "View %s: setup wns %.3f, hold wns %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the Liberty view
# The arcs keep the tree's internal latency, and the level above supplies the source latency.
set_clock_latency -source 0 [all_clocks]
file mkdir $views
set liberty $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $liberty

# Limit the input slew that the view holds for
# The arcs are scalars taken with ideal input edges, so they do not follow the edge that a driver gives an input. The
# pins that a neighbor partition drives straight across a channel keep no limit, as in the partition's own views.
set input_slew_limit 0.20
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set file [open $liberty]
set text [read $file]
close $file
set pins 0
set limited {}
foreach line [split $text \n] {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set current $pin
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [info exists current] && $current ni $clock_ports
      && ![string match west_in_* $current] && ![string match east_in_* $current]} {
    lappend limited "${indent}max_transition : $input_slew_limit;"
    incr pins
    unset current
  }
}
set file [open $liberty w]
puts -nonewline $file [join $limited \n]
close $file
puts "View $corner: input slew limited to $input_slew_limit ns on $pins pins"
puts "View $corner: Liberty written to $liberty"
