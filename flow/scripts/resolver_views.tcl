# Resolver abstract, netlist and parasitics for the timing views

source flow/scripts/load.tcl

read_db $build/final.odb
file mkdir $build/abstract $build/reports

# Extract parasitics with the kit's rules
# This gives the same SPEF as sign-off's extraction, scaled for each corner as sign-off scales it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/views.spef
read_libraries {slow typ fast}
read_corner_parasitics $build/reports/views.spef {slow typ fast}
puts "View parasitics written to $build/reports/views_{slow,typ,fast}.spef"

# Write the abstract with the antenna figures of the routed database
write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend lefs $platform/lef/$sram.lef
}
exec openroad -python -exit -no_init scripts/lef_antenna.py --database $build/final.odb \
  --abstract $build/abstract/$design.lef --output $build/abstract/$design.lef --lef {*}$lefs >@ stdout 2>@ stderr

# Write the netlist without the physical cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/abstract/$design.v
puts "View abstract and netlist written to $build/abstract"
