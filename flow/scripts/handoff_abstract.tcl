# Hand-off abstract and netlists

source flow/scripts/load.tcl

set views $::env(HANDOFF)/$design
read_db $::env(DATABASE)
file mkdir $views

# Write the abstract
# Every layer that the level routes on is an obstruction over the whole outline, with the pins cut out of it.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "View: abstract written to $views/$design.lef"

# Add the antenna figures of the routed database
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend lefs $platform/lef/$sram.lef
}
foreach block $blocks {
  lappend lefs $::env(HANDOFF)/$block/$block.lef
}
exec openroad -python -exit -no_init scripts/lef_antenna.py --database $::env(DATABASE) \
  --abstract $views/$design.lef --output $views/$design.lef --lef {*}$lefs >@ stdout 2>@ stderr

# Find the cells that have no signal pin
# These are the fillers. Antenna diodes stay, since the parasitics name their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap pin [$master getMTerms] {expr {[$pin getSigType] in {POWER GROUND} ? [continue] : $pin}}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlists without and with supply pins
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/$design.pg.v
puts "View: netlists written to $views/$design.v and $views/$design.pg.v"
