set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "build/flow/final.odb"}]
set picture [expr {[info exists ::env(IMAGE_PNG)] ? $::env(IMAGE_PNG) : "build/flow/final.png"}]
read_db $database

# The supply grid and the signal wires would hide the rest, so the picture shows the cells, the macros and the
# clock routing alone.
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# save_image fails on a whole chip unless it is given the area.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 500 $picture
