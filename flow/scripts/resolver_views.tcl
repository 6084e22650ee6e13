# Resolver hand-off views

source flow/scripts/load.tcl

# Load one corner
# With several corners loaded, the fast view gets the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
read_db $build/final.odb
read_libraries $corner

# Read the constraints without drivers
# write_timing_model would count the input driver's delay into every arc.
set ::clock_tree_built 1
set ::writing_timing_views 1
strict read_sdc $sdc
source $platform/setRC.tcl

# Extract parasitics
# The timer sees the extracted values only once they are read back from a SPEF, scaled for the corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/abstract $build/reports
write_spef $build/reports/views_$corner.spef
read_corner_parasitics $build/reports/views_$corner.spef $corner
puts [format "View %s: setup wns %.3f, hold wns %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Write the Liberty view
# The arcs keep the tree's internal latency, and the top supplies the source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $build/abstract/${design}_$corner.lib

# Limit the input slew that the view holds for
# The arcs are scalars taken with the partition's own input drivers, so they take no input slew into account. A pin
# that the top drove with a 0.63 ns edge timed 0.24 ns worse flat than against the view. The limit makes the top's
# repair and its sign-off keep every input that the top drives sharp. The pins that a neighbor partition drives
# straight across a channel (west_in_*, east_in_*) have no limit: their edge is that partition's output driver into
# this pin's load, 0.62 ns at slow, which the top cannot sharpen without a cell in the plain channel. Against the
# limit, the top's repair after global routing inserted 455 buffers in 647 nets, and its incremental global route
# had not ended 20 minutes later.
# Flat timing checks the paths through these pins without the views.
set input_slew_limit 0.20
set file [open $build/abstract/${design}_$corner.lib]
set text [read $file]
close $file
set pins 0
set limited {}
foreach line [split $text \n] {
  lappend limited $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set current $pin
  }
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [info exists current] && $current ne "core_clk"
      && ![string match west_in_* $current] && ![string match east_in_* $current]} {
    lappend limited "${indent}max_transition : $input_slew_limit;"
    incr pins
    unset current
  }
}
set file [open $build/abstract/${design}_$corner.lib w]
puts -nonewline $file [join $limited \n]
close $file
puts "View $corner: input slew limited to $input_slew_limit ns on $pins pins"
puts "View $corner written to $build/abstract/${design}_$corner.lib"

# Write the abstract and netlist once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $build/abstract/$design.v
  puts "Abstract and netlist written to $build/abstract"
}
