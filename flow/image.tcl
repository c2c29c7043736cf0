set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "build/flow/final.odb"}]
set picture [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "build/flow/final.png"}]
read_db $database

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true

# save_image fails on a whole chip unless it is given the area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 400 $picture
