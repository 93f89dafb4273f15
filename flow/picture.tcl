# Layout picture of a stage database, about 400 pixels tall
read_db $::env(PICTURE_INPUT)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 400}] $::env(PICTURE_OUTPUT)
