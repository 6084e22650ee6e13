# Hand-off constraints

source flow/scripts/load.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set database $::env(DATABASE)
set signoff_run $::env(SIGNOFF_RUN)
set views $::env(HANDOFF)/$design

# Check that sign-off extracted this database
if {[catch {exec cmp -s $signoff_run/layout/final.odb $database}]} {
  error "$signoff_run holds parasitics of another layout than $database; run sign-off on $design again"
}
set spef [glob $signoff_run/parasitics/${corner}_*.spef]
set corner_name [file rootname [file tail $spef]]

# Load one corner with its drivers, as sign-off times it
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
set ::clock_tree_built 1
set sdc constraints/$design.$mode.sdc
strict read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef
puts [format "View %s %s: setup wns %.3f, hold wns %.3f ns" $mode $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Measure the clock arrival at each register that the port budgets count from
# An input delay with a reference pin starts at that pin's late clock arrival for -max and its early one for -min.
# An output delay is required against the same arrivals, and neither gets credit for a common clock path.
proc rising_arrival {pin clock side} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
    if {[lindex $key 0] eq $clock} {
      return [sta::time_sta_ui $time]
    }
  }
  error "$clock does not reach [get_full_name $pin]"
}

set arrivals [dict create]
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock
  set pin $::clock_arrival::chosen($key)
  set late [rising_arrival $pin $clock max]
  set early [rising_arrival $pin $clock min]
  dict set arrivals $clock [list [get_full_name $pin] $late $early]
  puts [format "View %s %s: %s budgets count from %s, %.4f ns late and %.4f ns early" $mode $corner $clock \
    [get_full_name $pin] $late $early]
}

# Compare them with the register and arrival that sign-off recorded
# Sign-off records the arrival midway between early and late.
set record $signoff_run/timing/$mode/$corner_name/sta.tsv
set file [open $record]
set recorded [dict create]
foreach line [split [read $file] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set recorded [lindex $fields 1] [lrange $fields 2 3]
  }
}
close $file
if {[lsort [dict keys $recorded]] ne [lsort [dict keys $arrivals]]} {
  error "sign-off's budgets count against [dict keys $recorded], these against [dict keys $arrivals]"
}
dict for {clock arrival} $arrivals {
  lassign $arrival pin late early
  lassign [dict get $recorded $clock] signoff_pin signoff_arrival
  set apart [expr {($late + $early) / 2 - $signoff_arrival}]
  if {$pin ne $signoff_pin || abs($apart) > 0.0005} {
    error [format "%s: sign-off counts from %s at %.4f ns, this session from %s at %.4f ns" $clock $signoff_pin \
      $signoff_arrival $pin [expr {($late + $early) / 2}]]
  }
  puts [format "View %s %s: %s reference as in sign-off, %+.4f ns apart" $mode $corner $clock $apart]
}

# Write the constraints with plain budgets
# Each budget against a reference register becomes a number against the clock's edge at its port. The lines that
# only served the flow (the arrival helper and the views' missing drivers) are left out, and the clocks are
# propagated with on-chip variation, as sign-off times them.
set file [open $sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file
set written {}
set clocks [dict create]
set guarded 0
set grouped 0
foreach line $lines {
  if {![llength $written]} {
    lappend written "$line, $corner corner"
    continue
  }
  if {$guarded} {
    if {[string trim $line] eq "\}"} {
      set guarded 0
    } else {
      lappend written [string trimleft $line]
    }
    continue
  }
  if {[regexp {^source\s} $line]} {
    continue
  }
  if {[regexp {^if \{!\[info exists ::writing_timing_views\]\} \{$} $line]} {
    while {[string match "# *." [lindex $written end]]} {
      set written [lrange $written 0 end-1]
    }
    set guarded 1
    continue
  }
  if {!$grouped && $line eq "" && [string match set_clock_uncertainty* [lindex $written end]]} {
    lappend written "" "# Routed clock trees" {set_propagated_clock [all_clocks]}
    set grouped 1
  }
  if {$line eq "# Variation"} {
    lappend written $line {set_operating_conditions -analysis_type on_chip_variation}
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    lassign [dict get $arrivals $clock] pin late early
    dict set clocks $variable $clock
    lappend written \
      "# Budgets against $clock count from its edge at the clock port. Each is the budget from the mean clock" \
      "# arrival at the registers, given at the end of its line, plus the arrival at the register nearest that mean." \
      "# At the $corner corner this register is $pin," \
      [format "# whose clock arrives %.4f ns late and %.4f ns early. Inputs add the arrival and outputs subtract it," \
        $late $early] \
      "# the late one for -max and the early one for -min."
    continue
  }
  if {[regexp {^set_(input|output)_delay \{\*\}\$(\w+) (-max |-min )?([-0-9.]+) (.+)$} $line -> direction variable \
      side budget ports]} {
    lassign [dict get $arrivals [dict get $clocks $variable]] pin late early
    set sides [expr {$side eq "" ? {max min} : [string range [string trim $side] 1 end]}]
    foreach side $sides {
      set arrival [expr {$side eq "max" ? $late : $early}]
      set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
      lappend written [format "set_%s_delay -clock %s -%s %.4f %s ;# %s from the mean clock arrival" $direction \
        [dict get $clocks $variable] $side $delay $ports $budget]
    }
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|::clock_tree_built|::writing_timing_views} $line]} {
    error "$sdc: no plain form for: $line"
  }
  lappend written $line
}
if {!$grouped || [lsearch -exact $written {set_operating_conditions -analysis_type on_chip_variation}] < 0} {
  error "$sdc: no clock group or no variation group to extend"
}
file mkdir $views
set handoff_sdc $views/$design.$mode.$corner.sdc
set file [open $handoff_sdc w]
puts $file [join $written \n]
close $file
puts "View $mode $corner: SDC written to $handoff_sdc"
