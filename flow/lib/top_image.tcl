# Picture of the top (placed, or the database that TOP_IMAGE_STAGE names): macros, cells and pins,
# without the supply mesh

set stage [expr {[info exists ::env(TOP_IMAGE_STAGE)] ? $::env(TOP_IMAGE_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 2000.0}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} $::env(TOP_IMAGE)
