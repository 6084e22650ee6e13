# Partition characterization

source flow/scripts/load.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(CHARACTERIZE_OUT)

# Load one corner
read_db $::env(DATABASE)
read_libraries $corner
strict read_spef $::env(SPEF)

# Read the mode's constraints without drivers
set ::writing_timing_views 1
strict read_sdc constraints/$design.$mode.sdc
set clock [get_clocks core_clk]
set clock_port [get_ports core_clk]
set period [get_property $clock period]
set_propagated_clock $clock
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Take every budget and margin away
# Each input is launched and each output captured at the clock port's own edge, with no uncertainty, so that slack
# turns into the constraint or delay that the pin's arc carries. The top adds its uncertainty to the arcs.
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set block [ord::get_db_block]
set inputs {}
set outputs {}
foreach port [all_inputs -no_clocks] {
  if {[[$block findBTerm [get_full_name $port]] getSigType] ni {POWER GROUND}} {
    lappend inputs $port
  }
}
foreach port [all_outputs] {
  if {[[$block findBTerm [get_full_name $port]] getSigType] ni {POWER GROUND}} {
    lappend outputs $port
  }
}
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs

# Leave the clock latency out where the top's SDC does
# In shift the top bypasses its reset synchronizer and bounds core_rst_n from its port with set_max_delay
# -ignore_clock_latency, so the partition's own clock latency must not ease that check at the pin.
set ideal_inputs {shift core_rst_n}
if {[dict exists $ideal_inputs $mode]} {
  set_max_delay $period -ignore_clock_latency -from [get_ports [dict get $ideal_inputs $mode]]
}
strict read_spef $::env(SPEF)

# Table points
set clock_slews {0.05 0.15 0.25 0.4 0.6}
set data_slews {0.01 0.05 0.1 0.2 0.35 0.6 1.0}
set loads {0.001 0.005 0.01 0.02 0.04 0.08 0.16 0.3}

# Turn a slack into a figure, or NaN where no path passes
proc figure {slack offset sign} {
  if {abs($slack) > 1e6} {
    return NaN
  }
  return [format %.5f [expr {$offset + $sign * $slack}]]
}

set file [open $out w]
puts $file "mode\t$mode\tcorner\t$corner\tperiod\t$period"
set die [$block getDieArea]
puts $file [format "area\t%.3f" [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
puts $file "library\t$platform/lib/[lindex [dict get $corner_views $corner] 0].lib"

# Write the pins' own capacitance
# An input carries its net inside the partition, wire and gates. An output's arcs already drive that net.
foreach port [concat $clock_port $inputs] {
  set net [get_nets -quiet [[[$block findBTerm [get_full_name $port]] getNet] getName]]
  set total 0.0
  if {$net ne ""} {
    set total [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  }
  puts $file [format "capacitance\t%s\t%.5f" [get_full_name $port] $total]
}

# Measure the setup and hold constraints of each input, derated as the partition is
# Slack with the launch at the clock port's edge: setup is the period less slack, hold is minus slack.
puts "Characterizing $design $mode $corner: [llength $inputs] inputs, [llength $outputs] outputs"
set start [clock seconds]

# Time the whole design once before the first query
# The first slack asked for after loading gives 0 rather than infinity at an input that reaches no endpoint.
worst_slack -max
worst_slack -min
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach port $inputs {
      set fields {}
      foreach property {slack_max_rise slack_max_fall} {
        lappend fields [figure [get_property $port $property] $period -1]
      }
      foreach property {slack_min_rise slack_min_fall} {
        lappend fields [figure [get_property $port $property] 0 -1]
      }
      puts $file "input\t[get_full_name $port]\t$clock_slew\t$data_slew\t[join $fields \t]"
    }
  }
}
puts "Inputs done in [expr {[clock seconds] - $start}] s"

# Name the check at the end of each input's worst paths
# An input that ends on reset pins is given recovery and removal arcs rather than setup and hold.
set_input_transition [lindex $clock_slews 1] $clock_port
set_input_transition [lindex $data_slews 3] $inputs
foreach port $inputs {
  set roles {}
  foreach side {max min} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    lappend roles [expr {[llength $ends] ? [string map {" " _} [[lindex $ends 0] check_role]] : "none"}]
  }
  puts $file "role\t[get_full_name $port]\t[join $roles \t]"
}

# Measure the clock-to-output delays without derating
# The top derates the view's delay arcs as cell delays, early and late. The SPEF is read again after each change of
# load, since the timer keeps each net's reduced model until then and would time the old load.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
foreach load $loads {
  set_load $load $outputs
  strict read_spef $::env(SPEF)
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port $outputs {
      set fields {}
      foreach property {slack_max_rise slack_max_fall} {
        lappend fields [figure [get_property $port $property] $period -1]
      }
      foreach property {slack_min_rise slack_min_fall} {
        lappend fields [figure [get_property $port $property] 0 1]
      }
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend fields [format %.5f [get_property $port $property]]
      }
      puts $file "output\t[get_full_name $port]\t$clock_slew\t$load\t[join $fields \t]"
    }
  }
}
puts "Outputs done in [expr {[clock seconds] - $start}] s"

# Measure the clock tree's latency at the registers, without derating, from an ideal edge
set_input_transition 0 $clock_port
set latest 0.0
set earliest 1e9
foreach pin [all_registers -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
}
puts $file [format "latency\t%.5f\t%.5f" $earliest $latest]
close $file
puts [format "Characterized %s %s %s in %d s, register clock latency %.3f to %.3f ns" $design $mode $corner \
  [expr {[clock seconds] - $start}] $earliest $latest]
