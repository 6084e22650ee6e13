# Top-level power grid

source flow/scripts/load.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Join cell, SRAM and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partition pitch, so that a column pair sits in the middle of every channel
# The column pitch is rounded to 0.01 um, which moves the pairs by a fraction of a micron across the row.
# pdngen puts the first strap of a pair at the offset plus the spacing and half a width, so the offset is moved back by that.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [microns [[$inst getBBox] xMin]]
  }
}
set partitions [lsort -real $partitions]
set partition_pitch [expr {[lindex $partitions 1] - [lindex $partitions 0]}]
set partition_width [microns [[[$block findInst u_part0] getMaster] getWidth]]
set core_left [microns [[$block getCoreArea] xMin]]
set pair [expr {2 * $column_width + $column_spacing}]
set column_pitch [snap [expr {$partition_pitch / $column_count}] 0.01]
set channel_middle [expr {[lindex $partitions 0] - $core_left + $partition_width + ($partition_pitch - $partition_width) / 2}]
set column_offset [snap [expr {fmod($channel_middle - $pair / 2 - $column_spacing - $column_width / 2 + $column_pitch, $column_pitch)}] 0.01]

# Build the ring and the cell grid
# The ring's TopMetal2 sides along the north and south edges carry the taps; its TopMetal1 sides and the column pairs in the channels join the two edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers [list $strap_layer $column_layer] -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $column_layer -width $column_width -spacing $column_spacing -pitch $column_pitch -offset $column_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $column_layer]
add_pdn_connect -grid core -layers [list $column_layer $strap_layer]

# Cross the FIFO SRAMs' Metal4 supply pins with Metal5
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $column_layer]

# Join the partitions' TopMetal1 supply pins from TopMetal2
define_pdn_grid -name partition -macro -cells $blocks -voltage_domains CORE
add_pdn_connect -grid partition -layers [list $column_layer $strap_layer]

pdngen

# Find the piece of the ring's TopMetal2 side along an edge that spans x
set die [$block getDieArea]
set core [$block getCoreArea]
proc ring_side {net edge x} {
  global block core strap_layer
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer || [$sbox getWireShapeType] ne "RING"} continue
      if {[$sbox xMin] > $x || [$sbox xMax] < $x} continue
      if {($edge eq "north" && [$sbox yMin] > [$core yMax]) || ($edge eq "south" && [$sbox yMax] < [$core yMin])} {
        return $sbox
      }
    }
  }
  error "no $net ring side on the $edge edge at $x"
}

# Find the strap of a net over the partitions that lies nearest to an edge and spans x
set partition_south [$die yMax]
set partition_north [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set partition_south [expr {min($partition_south, [[$inst getBBox] yMin])}]
    set partition_north [expr {max($partition_north, [[$inst getBBox] yMax])}]
  }
}
proc edge_strap {net edge x} {
  global block strap_layer partition_south partition_north
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $strap_layer || [$sbox getWireShapeType] ne "STRIPE"} continue
      if {[$sbox xMin] > $x || [$sbox xMax] < $x} continue
      if {[$sbox yMax] <= $partition_south || [$sbox yMin] >= $partition_north} continue
      if {$found eq {}} {
        set found $sbox
      } elseif {$edge eq "north" ? [$sbox yMin] > [$found yMin] : [$sbox yMax] < [$found yMax]} {
        set found $sbox
      }
    }
  }
  if {$found eq {}} {
    error "no $net strap over the partitions at $x"
  }
  return $found
}

# Cut a gap into a TopMetal2 shape, with the vias that land on it there
proc cut_gap {sbox left right} {
  set swire [$sbox getSWire]
  set layer [$sbox getTechLayer]
  set type [$sbox getWireShapeType]
  lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
  odb::dbSBox_destroy $sbox
  if {$left > $x1} {
    odb::dbSBox_create $swire $layer $x1 $y1 $left $y2 $type
  }
  if {$right < $x2} {
    odb::dbSBox_create $swire $layer $right $y1 $x2 $y2 $type
  }
  foreach other [[$swire getNet] getSWires] {
    foreach via [$other getWires] {
      if {![$via isVia] || [$via getBlockVia] eq "NULL" || [[$via getBlockVia] getTopLayer] ne $layer} continue
      if {[$via xMax] > $left && [$via xMin] < $right && [$via yMax] > $y1 && [$via yMin] < $y2} {
        odb::dbSBox_destroy $via
      }
    }
  }
}

# Add the supply taps, the block's only supply pins
# Each rail has its taps alternately on the north and south edges. A north tap runs on TopMetal2 across both ring
# sides to the nearest strap of its own net over the partitions, through gaps in the other net's ring side and straps.
# A south tap ends on its own ring side. Run on across the band, the south taps cut every TopMetal2 track along it,
# and global routing of the band did not converge in 50 minutes.
set layer [$tech findLayer $strap_layer]
set half [dbu [expr {$tap_width / 2}]]
set clearance [dbu $tap_clearance]
foreach net {VDD VSS} first {north south} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set bterm [odb::dbBTerm_create [$block findNet $net] $net]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  set stubs [odb::dbSWire_create [$block findNet $net] ROUTED]
  for {set k 0} {$k < $taps} {incr k} {
    set edge [expr {$k % 2 ? ($first eq "north" ? "south" : "north") : $first}]
    set x [dbu [snap [expr {[microns [$die dx]] * (2 * $k + 1) / (2 * $taps)}] 0.48]]
    set own [ring_side $net $edge $x]
    set strap [edge_strap $net $edge $x]
    if {$edge eq "north"} {
      set y1 [$strap yMin]
      set y2 [$die yMax]
      set pin_y1 [$own yMin]
      set pin_y2 $y2
    } else {
      set y1 [$die yMin]
      set y2 [$own yMax]
      set pin_y1 $y1
      set pin_y2 [$own yMax]
    }

    # Cut the other net's shapes that the tap crosses
    set crossed {}
    foreach swire [[$block findNet $other] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
        if {[$sbox xMax] > $x - $half - $clearance && [$sbox xMin] < $x + $half + $clearance
            && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
          lappend crossed $sbox
        }
      }
    }
    foreach sbox $crossed {
      cut_gap $sbox [expr {$x - $half - $clearance}] [expr {$x + $half + $clearance}]
    }

    odb::dbSBox_create $stubs $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2 STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $half}] $pin_y1 [expr {$x + $half}] $pin_y2
    $bpin setPlacementStatus FIRM
    puts [format "Tap %s on the %s edge at x %.2f um, run to y %.2f um across %d %s shapes" $net $edge \
      [microns $x] [microns [expr {$edge eq "north" ? $y1 : $y2}]] [llength $crossed] $other]
  }
}

# Join the channel columns to their own ring sides
# pdngen stops the inner ring's columns at the last Metal1 rail, 4.4 um short of the ring. Before the taps ran on to
# the straps, that left the VSS taps on the north edge joined to the grid only through the ring's west and east sides.
# A column under a gap that a tap of the other net cut into its ring side stays as it is.
set layer [$tech findLayer $column_layer]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox getWireShapeType] ne "STRIPE"} continue
      if {[$sbox yMin] > $partition_south || [$sbox yMax] < $partition_north} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {[catch {ring_side $net north $x} north] || [$sbox yMax] >= [$north yMax]} continue
      set via {}
      foreach other [[$block findNet $net] getSWires] {
        foreach crossing [$other getWires] {
          if {![$crossing isVia] || [$crossing getBlockVia] eq "NULL"} continue
          if {[$crossing xMin] == [$sbox xMin] && [$crossing xMax] == [$sbox xMax]
              && [[[$crossing getBlockVia] getBottomLayer] getName] eq $column_layer} {
            set via [$crossing getBlockVia]
          }
        }
      }
      if {$via eq {}} {
        error "no via from the $net column at [microns $x] um to its straps"
      }
      lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax]] x1 y1 x2
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 [$north yMax] STRIPE
      odb::dbSBox_create $swire $via $x [expr {([$north yMin] + [$north yMax]) / 2}] STRIPE
      puts [format "Column %s at x %.2f um joined to the north ring" $net [microns $x1]]
    }
  }
}

# Check that the partitions and SRAMs reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
