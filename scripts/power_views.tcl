# Routed netlist and parasitics for power

source flow/scripts/load.tcl

set out $::env(POWER_BUILD)
file mkdir $out
read_db $build/final.odb
puts "Read $build/final.odb"

# Write the netlist without fillers
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $out/$design.v
puts "Netlist written to $out/$design.v"

# Extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
puts "Parasitics written to $out/$design.spef"
