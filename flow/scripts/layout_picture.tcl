# Layout pictures

set database $::env(PICTURES_FROM)
read_db $::env(BUILD)/$database.odb
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Save the whole layout
# The placed picture gets a name of its own, because the placement stage writes placed.png.
set picture [expr {$database eq "final" ? "final.png" : "placed-large.png"}]
set top [expr {[$block findInst u_part0] ne "NULL"}]
set width [expr {$top ? 3000 : 1600}]
puts "Saving $picture, $width pixels wide"
save_image -width $width [file normalize $::env(BUILD)/$picture]

# Save the partition's list SRAMs, their channel and the logic east of its opening
if {!$top} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set area [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - 5}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - 5}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + 250}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + 60}]]
  set zoom [expr {$database eq "final" ? "final-list.png" : "placed-list.png"}]
  puts "Saving $zoom over [format {%.2f %.2f %.2f %.2f} {*}$area] um"
  save_image -area $area -width 1600 [file normalize $::env(BUILD)/$zoom]
}

# Stop here on the placed database and on the partition
if {$database ne "final" || !$top} {
  exit
}

# Find the middle channel from the partitions beside it
set west [$block findInst u_part1]
set east [$block findInst u_part2]
set channel_left [microns [[$west getBBox] xMax]]
set channel_right [microns [[$east getBBox] xMin]]
set channel [expr {$channel_right - $channel_left}]

# Centre the channel zoom on the west partition's edge-list pins
set heights {}
foreach iterm [$west getITerms] {
  if {[string match east_* [[$iterm getMTerm] getName]]} {
    set box [$iterm getBBox]
    lappend heights [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set middle [lindex [lsort -real $heights] [expr {[llength $heights] / 2}]]
set area [list [expr {$channel_left - $channel}] [expr {$middle - 40}] \
  [expr {$channel_right + $channel}] [expr {$middle + 40}]]

# Save the channel with TopMetal1 on top
# TopMetal2 straps and the partitions' obstructions would cover the channel's columns and wires. Display options
# stay set for the rest of the session, so every picture below sets them again.
puts "Saving zoom-channel.png over [format {%.2f %.2f %.2f %.2f} {*}$area] um"
save_image -area $area -resolution 0.05 \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Misc/Instances/Blockages false} \
  [file normalize $::env(BUILD)/zoom-channel.png]

# Span the south strip over the FIFO SRAMs and the partitions' south pins
# The configuration drivers sit in the rows under these pins.
set partition_master [[$west getMaster] getName]
set left {}
set right {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $partition_master} {
    lappend left [microns [[$inst getBBox] xMin]]
    lappend right [microns [[$inst getBBox] xMax]]
    continue
  }
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$iterm getSigType] ni {POWER GROUND} && [$box yMin] == [$outline yMin]
        && [$box xMin] > [$outline xMin] && [$box xMax] < [$outline xMax]} {
      lappend left [microns [$box xMin]]
      lappend right [microns [$box xMax]]
    }
  }
}
set area [list [expr {[tcl::mathfunc::min {*}$left] - 60}] [microns [[$block getDieArea] yMin]] \
  [expr {[tcl::mathfunc::max {*}$right] + 60}] [expr {[microns [[$west getBBox] yMin]] + 30}]]

# Save the strip with cells, SRAMs and the grid
# The band's signal wires hide every cell at this scale, so only the supply nets are drawn.
puts "Saving zoom-south.png over [format {%.2f %.2f %.2f %.2f} {*}$area] um"
save_image -area $area -resolution 0.8 \
  -display_option {Layers/TopMetal2 true} \
  -display_option {Misc/Instances/Blockages true} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Reset false} \
  -display_option {Nets/Scan false} \
  -display_option {{Nets/Tie off} false} \
  [file normalize $::env(BUILD)/zoom-south.png]
