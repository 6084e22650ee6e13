# Resolver clock tree

source flow/scripts/load.tcl

read_db $build/placed.odb
read_libraries
read_constraints
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set block [ord::get_db_block]

proc report_clock_spread {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  foreach corner {slow fast} {
    set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
    puts [format "Clock %s: registers from %.3f to %.3f ns, mean %.3f ns" $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [sta::time_sta_ui [dict get $means $corner]]]
  }
}

# Take the SRAM clock pins off the gated net
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers that
# capture A_DOUT. They go back onto the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    dict lappend sram_clocks $inst $iterm
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [expr {2 * [dict size $sram_clocks]}]"

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks. Dummy loads are off
# because the tree builder finds no master for them with two corners loaded (CTS-0118). Clusters of 30 um added about
# 700 clock buffers and 8 mW at full load for no better edge once the long clock nets get leaf buffers of their own.
# A leaf buffer drives at most 8 registers within 50 um. The tree builder took sg13g2_buf_8 for all 628 of them in
# release 1.3 (14,800 um2); sg13g2_buf_4 drives such a cluster and takes 9.07 um2 less.
set cluster_size 8
set cluster_diameter 50
set buffer_distance 100
set leaf_buffer sg13g2_buf_4
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter -distance_between_buffers $buffer_distance \
  -sink_clustering_buffer $leaf_buffer \
  -repair_clock_nets -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -dont_use_dummy_load

# Find the clock gate that a clock net comes from
proc gate_of {net} {
  while {$net ne "NULL"} {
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

# List the leaf buffers under the root gate
set root_gate u_root_gate.u_cell
set leaves {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set clocks_registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers && [gate_of $output] eq $root_gate} {
    lappend leaves $inst
  }
}
puts "Leaf buffers under $root_gate: [llength $leaves]"

# Hang each SRAM's clock pins on a buffer of its own
# The buffer hangs from the branch above the leaf nearest the pins, so the SRAM is as deep in the tree as its registers.
set sram_buffers 0
dict for {inst pins} $sram_clocks {
  lassign [center [$inst findITerm A_CLK]] x y
  set ranked [lsort -integer -index 0 [lmap leaf $leaves {
    lassign [center $leaf] leaf_x leaf_y
    list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $leaf
  }]]
  set branch NULL
  foreach entry $ranked {
    set leaf [lindex $entry 1]
    set candidate [[$leaf findITerm A] getNet]
    if {[llength [$candidate getITerms]] <= $cluster_size} {
      set branch $candidate
      break
    }
  }
  if {$branch eq "NULL"} {
    error "no branch with room for [$inst getName]"
  }
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clock_$name]
  $buffer setLocation {*}[center $leaf]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  incr sram_buffers
}
global_connect
puts "SRAM clock buffers: $sram_buffers"

# Read the constraints again on the built tree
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

# Compare the SRAM clocks with the registers
foreach inst [dict keys $sram_clocks] {
  foreach corner {slow fast} {
    set registers [mean_clock_arrival core_clk $corner]
    set pin [get_pins [$inst getName]/A_CLK]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    puts [format "SRAM clock %s %s: %.3f ns, registers %.3f ns" [$inst getName] $corner \
      [sta::time_sta_ui [dict get $arrival core_clk $corner]] $registers]
  }
}
report_clock_spread
report_corners

# Repair setup and hold at both corners
set hold_margin 0.05
repair_timing -setup -hold -hold_margin $hold_margin -repair_tns 100 -verbose
report_corners

# Legalize
fence_cells
detailed_placement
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
