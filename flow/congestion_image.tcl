source flow/settings.tcl
source flow/libraries.tcl
set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "$::flow_dir/grt.odb"}]
set picture [expr {[info exists ::env(CONGESTION_PNG)] ? $::env(CONGESTION_PNG) : "$::flow_dir/congestion.png"}]
read_db $database
source flow/rc.tcl

# GLOBAL ROUTE
# The routes of the final global-routing session, again and with its settings, since the database keeps no usage
# map. The picture shows where they overflow.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
pin_access
global_route {*}$global_route_args -verbose

# HEAT MAP
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 700 $picture

# The map's cells with their usage, for a table of the worst.
set table $::flow_dir/congestion.csv
gui::dump_heatmap Routing $table
puts "congestion picture $picture, map $table"
