# Timing view characterization

source flow/scripts/load.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set out $::env(CHARACTERIZE_OUT)

# Load one corner, with the blocks' views of the same corner
read_db $::env(DATABASE)
set block_views [lmap block $blocks {expr {"$::env(BLOCK_VIEWS)/${block}_$corner.lib"}}]
set blocks {}
read_libraries $corner
foreach view $block_views {
  read_liberty -corner $corner $view
}
strict read_spef $::env(SPEF)

# Read the mode's constraints without drivers, noting the clock of each port's budget
# The top's SDC sets its drivers unconditionally, so set_driving_cell does nothing while it is read.
set ::writing_timing_views 1
set port_clocks {}

proc note_clock {arguments} {
  global port_clocks
  set at [lsearch -exact $arguments -clock]
  if {$at < 0} {
    return
  }
  foreach port [lindex $arguments end] {
    if {![catch {get_full_name $port} name]} {
      set port $name
    }
    dict set port_clocks $port [lindex $arguments $at+1]
  }
}

rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_kept
  proc $command {args} [format {note_clock $args; uplevel 1 [list %s_kept {*}$args]} $command]
}
strict read_sdc constraints/$design.$mode.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename ${command}_kept $command
}

set clocks [all_clocks]
set main_clock [get_name [lindex $clocks 0]]
set period [get_property [lindex $clocks 0] period]
set clock_ports {}
foreach clock $clocks {
  set_propagated_clock $clock
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Take every budget and margin away
# Each input is launched and each output captured at the clock port's own edge, with no uncertainty, so that slack
# turns into the constraint or delay that the pin's arc carries. The top adds its uncertainty to the arcs.
foreach clock $clocks {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}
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

proc budget_clock {port} {
  global port_clocks main_clock
  set name [get_full_name $port]
  return [expr {[dict exists $port_clocks $name] ? [dict get $port_clocks $name] : $main_clock}]
}

# Keep each port on the clock of its budget
# An input timed against the other clock crosses between the clocks, and the SDC's exceptions for crossings apply.
set groups {}
foreach port $inputs {
  dict lappend groups [budget_clock $port] $port
}
dict for {name ports} $groups {
  set_input_delay 0 -clock [get_clocks $name] $ports
}
set groups {}
foreach port $outputs {
  dict lappend groups [budget_clock $port] $port
}
dict for {name ports} $groups {
  set_output_delay 0 -clock [get_clocks $name] $ports
}

# Leave the clock latency out where the level above does
# In shift and capture the top bypasses its reset synchronizer and bounds core_rst_n from its port with set_max_delay
# -ignore_clock_latency, so the partition's own clock latency must not ease that check at the pin. The top's own
# exceptions of this kind are in its SDC.
set ideal_inputs {mrr_resolver {shift core_rst_n capture core_rst_n}}
if {[dict exists $ideal_inputs $design $mode]} {
  set_max_delay $period -ignore_clock_latency -from [get_ports [dict get $ideal_inputs $design $mode]]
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
foreach clock $clocks {
  puts $file "clock\t[get_name $clock]\t[get_full_name [get_property $clock sources]]\t[get_property $clock period]"
}

# Write the pins' own capacitance
# An input carries its net inside the level, wire and gates. An output's arcs already drive that net.
foreach port [concat $clock_ports $inputs] {
  set net [get_nets -quiet [[[$block findBTerm [get_full_name $port]] getNet] getName]]
  set total 0.0
  if {$net ne ""} {
    set total [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
  }
  puts $file [format "capacitance\t%s\t%.5f" [get_full_name $port] $total]
}

puts "Characterizing $design $mode $corner: [llength $inputs] inputs, [llength $outputs] outputs, [llength $clocks] clocks"
set start [clock seconds]

# Time the whole design once before the first query
# The first slack asked for after loading gives 0 rather than infinity at an input that reaches no endpoint.
worst_slack -max
worst_slack -min

# Find the clocks that capture each input's paths and launch each output's
# A port without paths keeps the clock of its budget, so that its pin is still written.
proc clocks_on {port port_option clock_option} {
  global clocks
  set found {}
  foreach clock $clocks {
    foreach side {max min} {
      if {[llength [find_timing_paths $port_option $port $clock_option $clock -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]]} {
        lappend found [get_name $clock]
        break
      }
    }
  }
  return $found
}

set captures {}
foreach port $inputs {
  set found [clocks_on $port -from -to]
  dict set captures [get_full_name $port] [expr {[llength $found] ? $found : [budget_clock $port]}]
}
set launches {}
foreach port $outputs {
  set found [clocks_on $port -to -from]
  if {[llength $found] > 1 || ([llength $found] && $found ne [budget_clock $port])} {
    error "[get_full_name $port] is launched by $found and budgeted against [budget_clock $port]; its arcs would be wrong"
  }
  dict set launches [get_full_name $port] [budget_clock $port]
}
puts "Clocks found in [expr {[clock seconds] - $start}] s"

# Take the worst slack of one input toward one clock
# Only an input that reaches registers of several clocks needs this, since its own slack mixes them.
proc slack_toward {port clock side transition} {
  set worst 1e30
  foreach end [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $side \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

proc source_of {clock} {
  return [get_full_name [get_property [get_clocks $clock] sources]]
}

# Measure the setup and hold constraints of each input, derated as the level is
# Slack with the launch at the clock port's edge: setup is the period less slack, hold is minus slack.
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $inputs
    foreach port $inputs {
      set related [dict get $captures [get_full_name $port]]
      foreach clock $related {
        set offset [get_property [get_clocks $clock] period]
        set fields {}
        foreach side {max max min min} transition {rise fall rise fall} {
          if {[llength $related] == 1} {
            set slack [get_property $port slack_${side}_$transition]
          } else {
            set slack [slack_toward $port $clock $side $transition]
          }
          lappend fields [figure $slack [expr {$side eq "max" ? $offset : 0}] -1]
        }
        puts $file "input\t[get_full_name $port]\t[source_of $clock]\t$clock_slew\t$data_slew\t[join $fields \t]"
      }
    }
  }
}
puts "Inputs done in [expr {[clock seconds] - $start}] s"

# Name the check at the end of each input's worst paths
# An input that ends on reset pins is given recovery and removal arcs rather than setup and hold. Each setup figure
# is the period less slack, so a path under set_max_delay must be bounded by exactly that period.
set_input_transition [lindex $clock_slews 1] $clock_ports
set_input_transition [lindex $data_slews 3] $inputs
foreach port $inputs {
  foreach clock [dict get $captures [get_full_name $port]] {
    set roles {}
    foreach side {max min} {
      set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]
      lappend roles [expr {[llength $ends] ? [string map {" " _} [[lindex $ends 0] check_role]] : "none"}]
      foreach end $ends {
        if {$side eq "min" || ![$end is_path_delay]} continue
        set bound [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]]
        if {abs($bound - [get_property [get_clocks $clock] period]) > 1e-4} {
          error "[get_full_name $port] is bounded by a maximum delay of $bound ns toward $clock, not by its period"
        }
      }
    }
    puts $file "role\t[get_full_name $port]\t[source_of $clock]\t[join $roles \t]"
  }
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
    set_input_transition $clock_slew $clock_ports
    foreach port $outputs {
      set clock [dict get $launches [get_full_name $port]]
      set offset [get_property [get_clocks $clock] period]
      set fields {}
      foreach property {slack_max_rise slack_max_fall} {
        lappend fields [figure [get_property $port $property] $offset -1]
      }
      foreach property {slack_min_rise slack_min_fall} {
        lappend fields [figure [get_property $port $property] 0 1]
      }
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend fields [format %.5f [get_property $port $property]]
      }
      puts $file "output\t[get_full_name $port]\t[source_of $clock]\t$clock_slew\t$load\t[join $fields \t]"
    }
  }
}
puts "Outputs done in [expr {[clock seconds] - $start}] s"

# Measure each clock tree's latency at its registers, without derating, from an ideal edge
set_input_transition 0 $clock_ports
set latencies {}
foreach clock $clocks {
  set latest 0.0
  set earliest 1e9
  foreach pin [all_registers -clock_pins -clock $clock] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  puts $file [format "latency\t%s\t%.5f\t%.5f" [source_of [get_name $clock]] $earliest $latest]
  lappend latencies [format "%s %.3f to %.3f ns" [get_name $clock] $earliest $latest]
}
close $file
puts [format "Characterized %s %s %s in %d s, register clock latency %s" $design $mode $corner \
  [expr {[clock seconds] - $start}] [join $latencies ", "]]
