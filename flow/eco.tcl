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

extract_routed eco_before
report_slack "before"

# PIN POSITIONS
# Every net whose pins change or move loses its detailed wires and is routed again. The rest keep theirs.
proc pin_positions {} {
    global block
    set positions [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[$box xMin],[$box yMin]"
        }
        dict set positions [$net getName] [lsort $pins]
    }
    return $positions
}

# REPAIR
# Only the new and resized cells may move. The rest are locked while the new ones are legalized around them.
remove_fillers
set before [pin_positions]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin 0.02 -max_buffer_percent 8
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "ECO cells locked: [llength $locked], new or resized: [expr {[llength [$block getInsts]] - [llength $locked]}]"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set after [pin_positions]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "ECO nets routed again: $rerouted"

# The detailed router misreads its own off-grid accesses to SRAM and pad pins when it reads a routed database back
# (DRT-1010, a non-orthogonal wire), so every net on a macro or pad pin is routed again as well.
set pin_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isPad]} {
            odb::dbWire_destroy [$net getWire]
            incr pin_nets
            break
        }
    }
}
puts "ECO nets on macro and pad pins routed again: $pin_nets"
global_route -end_incremental -congestion_report_file $::flow_dir/reports/congestion_eco.rpt

# ROUTING
set_thread_count 14
detailed_route -output_drc $::flow_dir/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
if {[repair_antennas -ratio_margin 30]} {
    detailed_route -output_drc $::flow_dir/reports/eco_drc.rpt -droute_end_iter 10 -verbose 1
}
check_antennas -report_file $::flow_dir/reports/eco_antennas.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

extract_routed eco_after
report_slack "after"

write_db $::flow_dir/eco.odb
