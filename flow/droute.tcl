source flow/settings.tcl
source flow/libraries.tcl

read_db $::flow_dir/grt.odb
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# FILL CELLS
# Decap cells break the kit's Metal1 spacing rule (M1.b) beside some cells, so the rows are filled with plain
# fillers. They go in before detailed routing, which then routes around them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# DETAILED ROUTING
# Detailed routing is most of the flow's time and the only stage that scales, so it takes 14 of the 15 cores.
set_thread_count 14
file mkdir $::flow_dir/reports
# After ten rounds the violations fell by about 10 a round while a round took seven minutes (runs record 07), so the
# router stops there and the rest is left to an ECO.
detailed_route -output_drc $::flow_dir/reports/route_drc.rpt -droute_end_iter 10 -verbose 1

# Long Metal4 runs from the ADC pads broke the antenna ratio on 149 nets in the first routed database, after global
# routing had found none. Diodes are added where the routed wires break it and the router runs again.
# The fillers leave no room for the diodes, so they come out for the repair and go back in after it. Without this
# repair, 70 nets were left over the ratio in runs record 09, after repair on the global routes alone.
remove_fillers
if {[repair_antennas -ratio_margin 30]} {
    detailed_route -output_drc $::flow_dir/reports/route_drc.rpt -droute_end_iter 10 -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $::flow_dir/reports/antennas.rpt

write_db $::flow_dir/route.odb
