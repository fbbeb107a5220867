source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc


# cells and macros without the power grid, the whole die at 0.25 um a pixel
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution 0.25 [file dirname $::env(RESULTS_DIR)]/top_place.png
