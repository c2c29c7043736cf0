read_db build/flow/place.odb

gui::set_display_controls "Layers/*" visible false
foreach layer {TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true

# save_image fails on a whole chip unless it is given the area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 700 build/flow/place.png
