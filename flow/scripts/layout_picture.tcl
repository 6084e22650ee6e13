# Layout picture

read_db $::env(BUILD)/final.odb
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]

# Save about 480 pixels wide
save_image -resolution [expr {$width / 480}] [file normalize $::env(BUILD)/final.png]
