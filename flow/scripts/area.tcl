# Tie sharing and spare cells, for the placement stage of either level

# Share tie cells between nearby loads
# Synthesis gives every constant input a tie cell of its own: each register without a reset ties its RESET_B high,
# and each SRAM byte-mask and unused partition input ties its own pin. Those cells were 5.6% of the partition's cell
# area in release 1.3. Loads are gathered into squares of $reach um, each square's loads taken in rows and split into
# groups of at most $fanout, the kit's fanout limit, and each group keeps the first of its tie cells, moved to the
# group's centre. Loads of a fenced tie, and the pins of each partition, group only among themselves. A tie that drives
# a port, or is a spare, is left alone.
proc share_ties {reach fanout} {
  set block [ord::get_db_block]
  set buckets {}
  set ties {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
    set net [tie_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend ties $inst
    set group [expr {[$inst getGroup] eq "NULL" ? "" : [[$inst getGroup] getName]}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set owner [expr {[[$load getMaster] isBlock] && ![string match RM_* [[$load getMaster] getName]] ?
        [$load getName] : ""}]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set key [list $master $group $owner [expr {$x / [dbu $reach]}] [expr {$y / [dbu $reach]}]]
      dict lappend buckets $key [list $y $x $iterm $inst]
    }
  }
  # Group each square's loads in rows, south to north and west to east
  set kept 0
  dict for {key loads} $buckets {
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set members [lrange $loads $first [expr {$first + $fanout - 1}]]
      set keeper [lindex $members 0 3]
      set net [tie_net $keeper]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member y x iterm
        incr sum_x $x
        incr sum_y $y
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
      set count [llength $members]
      $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $keeper setPlacementStatus PLACED
    }
  }
  # Remove the ties left without a load
  set removed 0
  foreach tie $ties {
    set net [tie_net $tie]
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      incr kept
      continue
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
  puts "Tie cells shared: [llength $ties] before, $kept after, $removed removed"
}

proc tie_net {inst} {
  set master [[$inst getMaster] getName]
  return [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
}

# Spare cells
# Each cluster holds both polarities of the simple gates, a complex gate of each kind, a multiplexer, a buffer and a
# register with reset and both outputs, so that a metal-only fix has an inversion, a selection, a drive and a state
# bit within reach. Every input is tied to a tie cell of the cluster, at most $fanout loads each; outputs are left open.
# The register's clock pin is the one exception: it hangs on the level's register clock, for two reasons. With its
# clock tied the timer counts it as an unclocked register, which the sign-off's constrained check (check_setup clean)
# fails; and a fix that uses it then needs no clock wire, which a metal-only change could not add without disturbing
# the tree. It sits in reset with its data low, so it holds 0 and launches nothing.
# kind master {pin level ...}
set spare_kinds {
  dff   sg13g2_dfrbp_1  {D 0 CLK clock RESET_B 0}
  mux2  sg13g2_mux2_1   {A0 0 A1 0 S 0}
  buf   sg13g2_buf_2    {A 0}
  nand2 sg13g2_nand2_1  {A 1 B 1}
  nand2 sg13g2_nand2_1  {A 1 B 1}
  nor2  sg13g2_nor2_1   {A 0 B 0}
  nor2  sg13g2_nor2_1   {A 0 B 0}
  inv   sg13g2_inv_1    {A 0}
  inv   sg13g2_inv_1    {A 0}
  aoi21 sg13g2_a21oi_1  {A1 0 A2 0 B1 0}
  oai21 sg13g2_o21ai_1  {A1 1 A2 1 B1 1}
}

# Give the boxes (um) of a level's standard-cell area that carry spare clusters
# core: the whole core; band: the core below the partitions, the top's band, since its channels are kept plain and the
# strips over and beside the partitions hold only port buffers, ties and diodes.
proc standard_cell_area {kind} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set top [$core yMax]
  if {$kind eq "band"} {
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && ![string match RM_* [$master getName]]} {
        set top [expr {min($top, [[$inst getBBox] yMin])}]
      }
    }
  } elseif {$kind ne "core"} {
    error "no standard-cell area $kind"
  }
  return [list [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns $top]]]
}

# Find what a spare cluster must keep clear of: macros with their halos, placement blockages and fenced regions
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$halo eq "NULL" ? [dbu 2.0] : max([$halo xMin], [$halo yMin], [dbu 2.0])}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $obstacles
}

# Tell whether a box lies in rows and clear of every obstacle
proc box_free {box obstacles rows row_height} {
  lassign $box x1 y1 x2 y2
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
      return 0
    }
  }
  for {set y $y1} {$y < $y2} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      return 0
    }
    set spanned 0
    foreach segment [dict get $rows $y] {
      lassign $segment rx1 rx2
      if {$rx1 <= $x1 && $rx2 >= $x2} {
        set spanned 1
      }
    }
    if {!$spanned} {
      return 0
    }
  }
  return 1
}

# Place spare clusters on a grid of at most $pitch um over the boxes of $areas (um)
# Each cluster goes to the free position nearest its grid point, within half a pitch, fixed and kept from every repair.
proc place_spares {areas pitch fanout clock} {
  global spare_kinds
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set obstacles [spare_obstacles]
  set clock_net [$block findNet $clock]
  if {$clock_net eq "NULL"} {
    error "no clock net $clock for the spare registers"
  }

  # Size the cluster: the register line and the gate line, with the ties shared between them
  set cells {}
  set counts {}
  set widths {0 0}
  set loads {0 0}
  foreach {kind master pins} $spare_kinds {
    dict incr counts $kind
    set line [expr {$kind in {dff mux2 buf} ? 0 : 1}]
    lappend cells [list $kind [expr {[dict get $counts $kind] - 1}] $master $pins $line]
    lset widths $line [expr {[lindex $widths $line] + [[$db findMaster $master] getWidth]}]
    foreach {pin level} $pins {
      if {$level ne "clock"} {
        lset loads $level [expr {[lindex $loads $level] + 1}]
      }
    }
  }
  set tie_width [[$db findMaster sg13g2_tielo] getWidth]
  set tie_count 0
  foreach level {0 1} {
    incr tie_count [expr {([lindex $loads $level] + $fanout - 1) / $fanout}]
  }
  set width [expr {([lindex $widths 0] + [lindex $widths 1] + $tie_count * $tie_width) / 2 + 8 * $site_width}]
  set width [expr {max($width, [lindex $widths 0] + $tie_width, [lindex $widths 1] + $tie_width)}]
  set width [expr {($width + $site_width - 1) / $site_width * $site_width}]
  set height [expr {2 * $row_height}]
  set bottom [tcl::mathfunc::min {*}[dict keys $rows]]

  set placed 0
  set missed {}
  set spare_cells {}
  set spare_nets {}
  set area_index 0
  foreach area $areas {
    lassign [lmap value $area {dbu $value}] ax1 ay1 ax2 ay2
    set nx [expr {max(1, int(ceil(double($ax2 - $ax1) / [dbu $pitch])))}]
    set ny [expr {max(1, int(ceil(double($ay2 - $ay1) / [dbu $pitch])))}]
    set step_x [expr {double($ax2 - $ax1) / $nx}]
    set step_y [expr {double($ay2 - $ay1) / $ny}]
    set reach [expr {min($step_x, $step_y) / 2}]
    puts [format "Spare grid %d: %d x %d clusters, pitch %.1f x %.1f um" $area_index $nx $ny \
      [microns [expr {int($step_x)}]] [microns [expr {int($step_y)}]]]
    for {set iy 0} {$iy < $ny} {incr iy} {
      for {set ix 0} {$ix < $nx} {incr ix} {
        set cx [expr {$ax1 + ($ix + 0.5) * $step_x}]
        set cy [expr {$ay1 + ($iy + 0.5) * $step_y}]
        set name spare_[expr {[llength $areas] > 1 ? "a${area_index}" : ""}]x${ix}y${iy}
        # Try positions in rows and sites outwards from the grid point, nearest first, up to half a pitch away
        set x0 [expr {int(($cx - $width / 2) / $site_width) * $site_width}]
        set y0 [expr {$bottom + int(($cy - $height / 2 - $bottom) / $row_height) * $row_height}]
        set steps_x [expr {int($reach / $site_width)}]
        set steps_y [expr {int($reach / $row_height)}]
        set candidates {}
        for {set dy [expr {-$steps_y}]} {$dy <= $steps_y} {incr dy} {
          for {set dx [expr {-$steps_x}]} {$dx <= $steps_x} {incr dx 4} {
            set x [expr {$x0 + $dx * $site_width}]
            set y [expr {$y0 + $dy * $row_height}]
            lappend candidates [list [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}] $x $y]
          }
        }
        set best {}
        foreach candidate [lsort -real -index 0 $candidates] {
          lassign $candidate distance x y
          if {[box_free [list $x $y [expr {$x + $width}] [expr {$y + $height}]] $obstacles $rows $row_height]} {
            set best [list $x $y]
            break
          }
        }
        if {![llength $best]} {
          lappend missed $name
          continue
        }
        lassign $best x y
        lappend obstacles [list [expr {$x - $site_width}] $y [expr {$x + $width + $site_width}] [expr {$y + $height}]]
        lassign [place_cluster $name $x $y $cells $fanout $rows $row_height $clock_net] members nets
        lappend spare_cells {*}$members
        lappend spare_nets {*}$nets
        incr placed
      }
    }
    incr area_index
  }
  # Wire the supplies, then keep every repair off the clusters; the registers follow once the clock tree has taken them
  global_connect
  foreach inst $spare_cells {
    if {![string match *_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $spare_nets {
    $net setDoNotTouch 1
  }
  puts "Spare clusters: $placed placed, [llength $missed] without room[expr {[llength $missed] ? ": $missed" : ""}]"
  return $placed
}

# Lay out one cluster from its lower left corner and tie its inputs
proc place_cluster {name x y cells fanout rows row_height clock_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cursor [list $x $x]
  set pending {0 {} 1 {}}
  set members {}
  set nets {}
  foreach cell $cells {
    lassign $cell kind index master pins line
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_${index}]
    lappend members $inst
    set row_y [expr {$y + $line * $row_height}]
    fix_spare $inst [lindex $cursor $line] $row_y [lindex [dict get $rows $row_y] 0 2]
    lset cursor $line [expr {[lindex $cursor $line] + [[$inst getMaster] getWidth]}]
    foreach {pin level} $pins {
      if {$level eq "clock"} {
        [$inst findITerm $pin] connect $clock_net
      } else {
        dict lappend pending $level [$inst findITerm $pin]
      }
    }
  }
  foreach level {0 1} {
    set loads [dict get $pending $level]
    set kind [expr {$level ? "tiehi" : "tielo"}]
    set number 0
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
      set line [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_$kind] ${name}_${kind}_${number}]
      lappend members $tie
      set row_y [expr {$y + $line * $row_height}]
      fix_spare $tie [lindex $cursor $line] $row_y [lindex [dict get $rows $row_y] 0 2]
      lset cursor $line [expr {[lindex $cursor $line] + [[$tie getMaster] getWidth]}]
      set net [odb::dbNet_create $block ${name}_[expr {$level ? "high" : "low"}]_${number}]
      lappend nets $net
      [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
      foreach iterm [lrange $loads $first [expr {$first + $fanout - 1}]] {
        $iterm connect $net
      }
      incr number
    }
  }
  return [list $members $nets]
}

proc fix_spare {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Keep every repair off the spare registers once the clock tree has wired them
proc keep_spare_registers {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_dff_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "Spare registers kept from repair: $kept"
}
