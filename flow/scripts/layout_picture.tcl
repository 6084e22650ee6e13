# Layout and congestion pictures

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_db $::env(BUILD)/$stage.odb
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]

# Route globally for the congestion map
# The map comes from the global router's grid, which the database does not keep, so it is built again here with the
# route stage's layer adjustments.
if {[info exists ::env(PICTURE_CONGESTION)]} {
  source flow/scripts/load.tcl
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  foreach {layer adjustment} $::env(PICTURE_CONGESTION) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(BUILD)/reports/${stage}_congestion.rpt
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Instances/*" visible false
  set stage ${stage}_congestion
}

# Save about 800 pixels wide
save_image -resolution [expr {$width / 800}] [file normalize $::env(BUILD)/$stage.png]
