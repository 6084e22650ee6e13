# Top-level clock tree

source flow/scripts/load.tcl

read_db $build/placed.odb
read_libraries
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]

proc report_clock_spread {} {
  foreach clock {core_clk apb_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
      puts [format "Clock %s %s: registers from %.3f to %.3f ns, mean %.3f ns" $clock $corner \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [sta::time_sta_ui [dict get $means $corner]]]
    }
  }
}

# Find the clock gate or port that a clock net comes from
proc root_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the FIFO SRAMs' clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers that capture
# A_DOUT. Each pin goes back on the register tree under its own gate once the tree is built. The partitions' clock pins
# stay on, so that the tree builder clocks each one early by the clock-tree latency that its Liberty view gives, and
# the partitions' registers arrive with the top's own.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $srams} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK}} continue
    dict lappend macro_clocks [root_of $net] $iterm
    $iterm disconnect
  }
}
dict for {root pins} $macro_clocks {
  puts "SRAM clock pins under $root: [llength $pins]"
}

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks. Dummy loads are off
# because the tree builder finds no master for them with two corners loaded (CTS-0118).
# Leaf buffers drive at most 8 registers within 50 um, which sg13g2_buf_4 does, as in the partition.
set cluster_size 8
set cluster_diameter 50
set buffer_distance 100
set leaf_buffer sg13g2_buf_4
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
  -sink_clustering_buffer $leaf_buffer \
  -repair_clock_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load

# List the leaf buffers under each gate or port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend leaves [root_of $output] $inst
      break
    }
  }
}
dict for {root buffers} $leaves {
  puts "Leaf buffers under $root: [llength $buffers]"
}

# Read the constraints on the built tree
# The port budgets now count from the register nearest the mean clock arrival.

# Give registers on clock nets that run round a macro or far across the core a leaf buffer of their own
set clock_reach 300.0
puts "Clock leaf buffers: [split_clock_leaves $clock_reach]"
set ::clock_tree_built 1

# The tree has taken the spare registers: keep every repair off them from here on
source flow/scripts/area.tcl
keep_spare_registers
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# Give the core clock's arrival at a pin at slow, or nothing where the core clock does not reach it
proc slow_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrival core_clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrival core_clk slow]]
}

# List the clock nets under a gate or port, with the arrival at each net's driver
proc branches_of {root} {
  global block
  set inst [$block findInst $root]
  if {$inst ne "NULL"} {
    set nets [list [[$inst findITerm GCLK] getNet]]
  } else {
    set nets [list [[$block findBTerm $root] getNet]]
  }
  set branches {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$driver ne "NULL"} {
      set arrival [slow_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$arrival ne ""} {
        lappend branches [list $net $arrival $driver]
      }
    }
  }
  return $branches
}

# Find the registers that capture a macro's outputs, through up to three levels of logic
proc capture_registers {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers {}
  set seen {}
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
        dict set seen [$inst getName] 1
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend registers [$inst getName]
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

# Hang each SRAM clock pin at the depth of the registers that capture its read data
# The SRAM's access takes most of the cycle, so a clock later than its capture registers' fails setup. Its gate
# clocks the FIFO, whose registers sit deeper than the BIST capture registers under the BIST gate. The pin goes on the
# branch whose arrival, plus one buffer, comes nearest the earliest capture register.
set buffer_delay 0.15
set macro_buffers 0
sta::worst_slack_cmd max
dict for {root pins} $macro_clocks {
  set branches [branches_of $root]
  foreach pin $pins {
    set sram [[$pin getInst] getName]
    set captures [lmap register [capture_registers [$pin getInst]] {slow_arrival $register/CLK}]
    set captures [lsearch -all -inline -not $captures {}]
    if {![llength $captures]} {
      error "no register captures the read data of $sram"
    }
    set target [tcl::mathfunc::min {*}$captures]
    set best {}
    foreach branch $branches {
      lassign $branch net arrival driver
      if {[llength [$net getITerms]] > $cluster_size} continue
      set error [expr {abs($arrival + $buffer_delay - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $net $driver $arrival]
      }
    }
    if {![llength $best]} {
      error "no branch under $root with room for $sram/[[$pin getMTerm] getName]"
    }
    lassign $best error branch driver arrival
    set name [string map {. _ / _} $sram]_[[$pin getMTerm] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_$name]
    $buffer setLocation {*}[center [$driver getInst]]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_net_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    $pin connect $net
    puts [format "SRAM clock %s/%s: capture registers from %.3f ns at slow, branch %s at %.3f ns" \
      $sram [[$pin getMTerm] getName] $target [$branch getName] $arrival]
    incr macro_buffers
  }
}
global_connect
puts "SRAM clock buffers: $macro_buffers"
estimate_parasitics -placement

# Compare the SRAM clock pins and the partitions' registers with the top's registers
# A partition's registers arrive later than its clock pin by the mean of the view's clock-tree paths.
report_clock_spread
foreach pins [dict values $macro_clocks] {
  foreach pin $pins {
    set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
    foreach corner {slow fast} {
      set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
      puts [format "SRAM clock %s %s: %.3f ns, registers %.3f ns" $name $corner \
        [sta::time_sta_ui [dict get $arrival core_clk $corner]] [mean_clock_arrival core_clk $corner]]
    }
  }
}
set tree_latency {}
foreach corner {slow fast} {
  set file [open [file dirname $build]/$partition_master/abstract/${partition_master}_$corner.lib]
  set text [read $file]
  close $file
  set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
  if {[llength $paths] != 4} {
    error "the $corner view of $partition_master gives no clock-tree paths"
  }
  dict set tree_latency $corner [expr {([lindex $paths 1] + [lindex $paths 3]) / 2}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set pin [get_pins [$inst getName]/core_clk]
  foreach corner {slow fast} {
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]]
    puts [format "Partition %s %s: clock pin %.3f ns, registers about %.3f ns, top registers %.3f ns" [$inst getName] $corner \
      $arrival [expr {$arrival + [dict get $tree_latency $corner]}] [mean_clock_arrival core_clk $corner]]
  }
}
report_corners

# Repair setup and hold at both corners
set hold_margin 0.05
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose
report_corners

# Legalize
fence_cells
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Report
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {fanout cap slew} -digits 3 > $build/reports/cts_hold.rpt
report_clock_spread
report_corners
record_stage cts
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
write_db $build/cts.odb
