# Scan insertion

source flow/scripts/load.tcl

read_db $build/pdn.odb
read_libraries

set block [ord::get_db_block]
set db [ord::get_db]
set twins [dict create {*}$scan_twins]

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Rebuild an instance on another master, keeping its connections by pin name
proc remaster {inst master} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set scan_enable_net [port_net $scan_enable]
set test_enable_net [port_net $test_enable]

# Put every clock gate's test enable on the test-mode port
set gates 0
set test_gate [$db findMaster sg13g2_slgcp_1]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_lgcp_1 {
      set inst [remaster $inst $test_gate]
    }
    sg13g2_slgcp_1 {}
    default continue
  }
  set pin [$inst findITerm SCE]
  if {[$pin getNet] ne $test_enable_net} {
    $pin disconnect
    $pin connect $test_enable_net
  }
  incr gates
}
puts "Clock gates on $test_enable: $gates"

# Swap every flop for its scan twin
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} continue
  set inst [remaster $inst [$db findMaster [dict get $twins $name]]]
  [$inst findITerm SCE] connect $scan_enable_net
  lappend flops $inst
}
puts "Scan flops: [llength $flops]"
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name] || [string match sg13g2_dl?* $name]} {
    error "[$inst getName] ($name) has no scan twin"
  }
}
global_connect

# Find the clock root and edge of a pin
# Buffers and clock gates pass the clock on; an inverter flips its edge.
proc clock_of {iterm} {
  set edge rise
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return none
    }
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] $edge"
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* -
      sg13g2_dlygate* {set net [[$inst findITerm A] getNet]}
      sg13g2_inv_* {
        set net [[$inst findITerm A] getNet]
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      sg13g2_*lgcp_* {set net [[$inst findITerm CLK] getNet]}
      default {error "cannot trace the clock of [[$iterm getInst] getName] through $master"}
    }
  }
}

# Follow a net back through buffers to the pin that drives it
proc driver_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Mark the first stages of synchronizers
# A chain must never end on one: its output would leave the block unsynchronized in shift.
# A first stage is named as mrr_sync names it, samples a register of another clock, or is a reset synchronizer whose data input is tied.
set domain {}
foreach inst $flops {
  dict set domain $inst [clock_of [$inst findITerm CLK]]
}
set first_stages {}
foreach inst $flops {
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      dict set first_stages $inst 1
    }
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver in {port none}} continue
  set source [$driver getInst]
  if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
    dict set first_stages $inst 1
  }
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    dict set first_stages $inst 1
  }
}
puts "Synchronizer first stages: [dict size $first_stages]"

# Place roughly, to stitch by location
set fences [lift_fences]
global_placement -density $place_density -overflow 0.3
restore_fences $fences

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a strip of flops as a U: up its west half and down its east half, in bands of 20 um
proc u_order {insts} {
  set band [dbu 20]
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[center $inst]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 $half-1] [lrange $by_x $half end]] direction {increasing decreasing} {
    set rows {}
    foreach entry $part {
      dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
    }
    set turn 0
    foreach row [lsort -integer -$direction [dict keys $rows]] {
      set sense [expr {$turn % 2 ? "decreasing" : "increasing"}]
      foreach entry [lsort -integer -$sense -index 1 [dict get $rows $row]] {
        lappend order [lindex $entry 0]
      }
      incr turn
    }
  }
  return $order
}

# Split each clock's flops into strips by x, one chain each
set chains_of_clock {}
foreach {chain clock} $scan_chains {
  dict lappend chains_of_clock "$clock rise" $chain
}
set members {}
foreach inst $flops {
  dict lappend members [dict get $domain $inst] $inst
}
set chain_members {}
dict for {clock insts} $members {
  if {![dict exists $chains_of_clock $clock]} {
    error "[llength $insts] flops on clock $clock have no chain"
  }
  set chains [dict get $chains_of_clock $clock]
  set by_x [lmap entry [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[center $inst]}]] {lindex $entry 0}]
  set count [llength $chains]
  for {set i 0} {$i < $count} {incr i} {
    set from [expr {$i * [llength $by_x] / $count}]
    set to [expr {($i + 1) * [llength $by_x] / $count - 1}]
    dict set chain_members [lindex $chains $i] [u_order [lrange $by_x $from $to]]
  }
}

# Keep synchronizer first stages off the chain ends
dict for {chain order} $chain_members {
  set last [expr {[llength $order] - 1}]
  for {set k $last} {$k >= 0 && [dict exists $first_stages [lindex $order $k]]} {incr k -1} {}
  if {$k < 0} {
    error "chain $chain holds only synchronizer first stages"
  }
  if {$k != $last} {
    set tail [lindex $order $k]
    set order [concat [lreplace $order $k $k] [list $tail]]
  }
  dict set chain_members $chain $order
}

# Stitch
set report [open $build/scan_chains.txt w]
dict for {chain order} $chain_members {
  set net [port_net "$scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $net
    }
    puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  # Move the scan output port from its tie onto the last flop
  set bterm [$block findBTerm "$scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "Chain $chain: $position flops, from $scan_in\[$chain\] to $scan_out\[$chain\]"
}
close $report

write_db $build/scan.odb
