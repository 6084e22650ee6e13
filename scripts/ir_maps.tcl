# Static IR drop of one level for one run

set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}

# Restore the kit's sheet and via resistances
# The flow's stages set the platform's extraction RC per layer, and that overwrites the technology's resistances in
# the database (Metal1 ten times higher, the vias ten times lower). Sign-off solves with the technology LEF's values.
foreach {layer ohms} $::env(IR_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}
puts "Layer resistances set from the technology LEF: $::env(IR_RESISTANCE)"

# Annotate the run's activity on a routed database
if {$::env(IR_SPEF) ne ""} {
  read_sdc $::env(IR_SDC)
  read_spef $::env(IR_SPEF)
  puts "Read $::env(IR_ODB) with its parasitics"
  read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
  report_activity_annotation
}

# Replace the cells of a grid database with stand-in loads on the rows south of the partitions
# Before placement the top's own cells have no legal location (the split ties sit at their loads' origin), so their
# power is spread evenly over these rows instead.
if {$::env(IR_STANDIN_MW) ne ""} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set macros {}
  set partition_south [[$block getDieArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
      if {[[$inst getMaster] getName] eq $::env(IR_PARTITION)} {
        set partition_south [expr {min($partition_south, [[$inst getBBox] yMin])}]
      }
    }
  }
  set master [[ord::get_db] findMaster sg13g2_fill_2]
  set step [ord::microns_to_dbu $::env(IR_STANDIN_PITCH)]
  set standins {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $partition_south} continue
    set sites [expr {$step / [$row getSpacing]}]
    for {set site [expr {$sites / 2}]} {$site < [$row getSiteCount] - 2} {incr site $sites} {
      set x [expr {[$box xMin] + $site * [$row getSpacing]}]
      set covered 0
      foreach macro $macros {
        if {$x >= [$macro xMin] && $x < [$macro xMax] && [$box yMin] >= [$macro yMin] && [$box yMin] < [$macro yMax]} {
          set covered 1
          break
        }
      }
      if {$covered} continue
      set inst [odb::dbInst_create $block $master standin_[llength $standins]]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      [$inst findITerm VDD] connect [$block findNet VDD]
      [$inst findITerm VSS] connect [$block findNet VSS]
      lappend standins $inst
    }
  }
  if {![llength $standins]} {
    error "no row south of the partitions for the stand-in loads"
  }
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $::env(IR_PARTITION)} {
      lappend srams $inst
    }
  }
  foreach inst $srams {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_SRAM_MW) / 1000.0 / [llength $srams]}]
  }
  set each [expr {$::env(IR_STANDIN_MW) / 1000.0 / [llength $standins]}]
  foreach inst $standins {
    set_pdnsim_inst_power -inst [$inst getName] -power $each
  }
  puts [format "Removed %d cells, placed %d stand-in loads of %.3f uW below y %.2f um, %d SRAMs at %.3f mW" \
    $removed [llength $standins] [expr {$each * 1e6}] [ord::dbu_to_microns $partition_south] [llength $srams] \
    [expr {$::env(IR_SRAM_MW) / [llength $srams]}]]
}

# Give each macro the power it draws in this run
foreach {inst milliwatts} $::env(IR_INST_POWER) {
  set_pdnsim_inst_power -inst $inst -power [expr {$milliwatts / 1000.0}]
  puts "Power of $inst set to $milliwatts mW"
}
if {$::env(IR_SPEF) ne ""} {
  report_power
}

# Feed each net from its pin shapes on the highest layer, as sign-off does
# The solver feeds a net from every pin shape, so the pin shapes on lower layers are turned into plain wires.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set highest 0
  set boxes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      odb::dbBPin_destroy $bpin
    }
  }
  if {![llength $boxes]} {
    error "net $name has no pin shapes to feed it"
  }
  set sources [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set wires [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach box $boxes {
    set layer [lindex $box 0]
    if {[$layer getRoutingLevel] == $highest} {
      odb::dbBox_create $sources {*}$box
      incr count
    } else {
      odb::dbSBox_create $wires {*}$box STRIPE
    }
  }
  $sources setPlacementStatus FIRM
  puts "Net $name fed from $count pin shapes on [[$tech findRoutingLayer $highest] getName]"

  # List the pin layers of the macros on the net
  # The solver's voltage file gives Metal1 for every instance pin, which is right only for the standard cells.
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    puts "Macro pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [join [lsort -unique $layers] /]"
  }
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -error_file $out/$name.errors.txt
}
