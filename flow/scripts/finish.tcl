# Fill and stream out

source flow/scripts/load.tcl

read_db $build/eco.odb

# Remove the routing obstructions over the SRAMs
# They would otherwise stream into the GDS as shapes of their own.
set block [ord::get_db_block]
set obstructions [$block getObstructions]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
puts "Routing obstructions removed: [llength $obstructions]"

# Fill the rows
# Decap cells would go in after routing and can break Metal1 spacing to the wires, so only plain fillers are used.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# Save the database and DEF
write_db $build/final.odb
write_def $build/final.def

# Write the KLayout technology
# KLayout reads the LEF paths in a .lyt relative to the DEF's folder, so they are made relative to the build folder.
# With a wrong path the GDS loses its vias with only a warning.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
foreach sram $srams {
  lappend lefs $platform/lef/$sram.lef
  lappend gds_files $platform/gds/$sram.gds
}
foreach block $blocks {
  lappend lefs [file dirname $build]/$block/abstract/$block.lef
  lappend gds_files [file dirname $build]/$block/final.gds
}
set technology $build/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform/sg13g2.lyt \
  --output $technology --lef-files {*}$lefs --reference-dir $build --map-files $platform/sg13g2.map
set file [open $technology]
set text [read $file]
close $file
regsub {<layer-properties_file>sg13g2.lyp</layer-properties_file>} $text \
  "<layer-properties_file>$platform/sg13g2.lyp</layer-properties_file>" text
set file [open $technology w]
puts -nonewline $file $text
close $file

# Stream the GDS
# The SRAM views hold empty bit cells that the merge must let through.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
file delete $build/final.gds
set log [exec klayout -zz -rd design_name=$design -rd in_def=$build/final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$technology -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $log

# Check the stream log
# Placement blockages and fence regions have no GDS layer and are dropped, as intended.
set problems [lsearch -all -inline -regexp [split $log \n] {(?i)warning|error}]
set problems [lsearch -all -inline -not -regexp $problems {LEF Cell 'RM_IHPSG13_\dP_BITKIT_.*' ignored}]
set problems [lsearch -all -inline -not -regexp $problems {No mapping for purpose '(BLOCKAGE|REGION)'}]
if {[llength $problems]} {
  error "GDS stream: [llength $problems] warnings or errors"
}
puts "GDS written to $build/final.gds"
