source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

# EXTRACTION
# The routed wires of one stage's database are extracted as sign-off extracts them: OpenRCX with the kit's rules and
# sign-off's cut resistances, read into each corner with sign-off's capacitance scale (flow/rc.tcl). OpenRCX rewrites
# the wires that it reads, and the minimum-area patches of the detailed router are lost with it (9,180 faults in runs
# record 09), so this session writes the SPEF and reports only, never the database.
set stage $::env(EXTRACT_STAGE)
read_db $::flow_dir/$stage.odb
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_sdc $::flow_dir/place.sdc
set_propagated_clock [all_clocks]

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::flow_dir/$stage.spef
read_corner_spef $::flow_dir/$stage.spef

puts "EXTRACTED $stage"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance

file mkdir $::flow_dir/reports
report_checks -path_delay max -group_path_count 20 -format end > $::flow_dir/reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::flow_dir/reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_dir/reports/${stage}_electrical.rpt
