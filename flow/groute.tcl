source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_db $::flow_dir/cts.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_sdc $::flow_dir/place.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna values, so check_antennas can't see a long net across a macro edge. Each SRAM
# input and each gate that an SRAM output drives gets a diode beside its pin before routing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set protected {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lappend protected $iterm
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} { lappend protected $sink }
            }
        }
    }
}
set count 0
foreach iterm $protected {
    set diode [odb::dbInst_create $block $diode_master antenna_[incr count]]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
}
puts "SRAM antenna diodes: $count"
global_connect
detailed_placement
check_placement

# GLOBAL ROUTING
# Metal2 carries the cell pins and most short connections, so it gets the largest reduction. Metal4 and Metal5 stay
# nearly whole for the long runs between the macro tiers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
file mkdir $::flow_dir/reports
pin_access
global_route {*}$global_route_args -congestion_report_file $::flow_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# REPAIR ON ROUTED WIRES
# The routed lengths differ from the placement estimate most on nets that detour round the macros. Slew and load are
# repaired first, then setup on the routed parasitics, each followed by legalization and an incremental route of the
# nets that changed.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::flow_dir/reports/congestion_design.rpt

# Timing repair on CUGR's routes stopped with RSZ-0074 (a net whose route reaches one of its two pins) in the first
# full pass. What it has changed when it stops is kept and routed, and the message is printed.
estimate_parasitics -global_routing
if {[catch {repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000} message]} {
    puts "repair_timing stopped: $message"
}
# The repairs after the tree left hold misses of up to 0.27 ns at SRAM data inputs at the slow corner in runs record 08.
# The buffers that it adds are listed for the hold-buffer area check.
set existing {}
foreach inst [$block getInsts] { dict set existing [$inst getName] 1 }
if {[catch {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8} message]} {
    puts "hold repair stopped: $message"
}
file mkdir $::flow_dir/reports
set hold_list [open $::flow_dir/reports/hold_buffers_groute.txt w]
set hold_count 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        puts $hold_list [$inst getName]
        incr hold_count
    }
}
if {$hold_count == 0} { puts $hold_list "# no hold buffers" }
close $hold_list
puts "hold buffers: $hold_count"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::flow_dir/reports/congestion_timing.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ANTENNAS
# The reset trees are kept from repair until here. Antenna repair must be able to hang diodes on them.
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
# A margin of 30 left 76 nets over the ratio after detailed routing in runs record 08.
repair_antennas -ratio_margin 50 -iterations 5
check_placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::flow_dir/grt.odb
