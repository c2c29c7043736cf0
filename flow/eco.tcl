source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_db $::flow_dir/route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_sdc $::flow_dir/place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# The routed wires are extracted as sign-off extracts them: OpenRCX with the kit's rules and sign-off's cut resistances.
proc extract_routed {name} {
    global block
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    read_spef -corner slow $::flow_dir/$name.spef
    read_spef -corner fast $::flow_dir/$name.spef
}

proc report_slack {title} {
    puts "ECO $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance
}

extract_routed eco
report_slack "routed"

# REPAIR
# A repair on these parasitics with an incremental reroute of the changed nets and of every net on a macro or pad
# pin (the router misreads its own off-grid accesses there, DRT-1010) left the detailed router at 495,000 violations
# after three rounds on the first routed database (runs record 08). Until that works, the stage records the routed
# timing and electrical figures and passes the database on unchanged.
file mkdir $::flow_dir/reports
report_checks -path_delay max -group_path_count 20 -format end > $::flow_dir/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $::flow_dir/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_dir/reports/eco_electrical.rpt

write_db $::flow_dir/eco.odb
