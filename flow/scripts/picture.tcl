# Layout picture

read_db $::env(BUILD)/placed.odb

# Save about 800 pixels wide
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 800}] [file normalize $::env(BUILD)/placed.png]
