# Netlist and parasitics of one level

set database $::env(FLAT_DATABASE)
set out $::env(FLAT_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

read_db $database
puts "Read [llength [[ord::get_db_block] getInsts]] instances from $database"

# Write the netlist that the SPEF names
write_verilog $out/netlist.v
puts "Netlist written to $out/netlist.v"

# Extract with the platform's rules
# The rules hold one corner, so the same SPEF serves the slow and the fast timing.
if {$::env(FLAT_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/parasitics.spef
  puts "Parasitics written to $out/parasitics.spef"
}
