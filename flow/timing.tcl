source flow/settings.tcl
source flow/libraries.tcl

read_db $::flow_dir/place.odb
read_sdc constraints/func.sdc
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The clocks stay ideal until the tree is built, and the wires are estimated from the placement.
estimate_parasitics -placement

# FORWARDED CLOCK
# With an ideal master, OpenSTA gives the generated dac_clk no source latency, so the DAC outputs would be judged
# against a clock that skips its own divider and pad. Until the tree is built, its latency is set to the divider's
# arrival at the dac_clk pad plus that pad's delay, the same path that the propagated clock will take.
set forward_pad {}
foreach iterm [[[ord::get_db_block] findNet dac_clk] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        set forward_pad [[$iterm getInst] getName]
    }
}
set pad_input [get_pins $forward_pad/c2p]
set pad_arc [get_timing_edges -from $pad_input -to [get_pins $forward_pad/pad]]
foreach side {max min} {
    set latency [expr {[get_property $pad_input arrival_${side}_rise] + [get_property $pad_arc delay_${side}_rise]}]
    set_clock_latency -source -$side $latency [get_clocks dac_clk]
    puts [format "dac_clk source latency, %s: %.3f ns" $side $latency]
}

# REPORTS
set report $::flow_dir/reports/timing_place.rpt
report_checks -path_delay max -group_path_count $report_paths -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report

set endpoints $::flow_dir/reports/worst_endpoints.rpt
set out [open $endpoints w]
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack > 0.0} break
    puts $out [format "%8.3f  %-10s %s -> %s" $slack [get_property [get_property $path endpoint_clock] full_name] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

# SUMMARY
foreach clock {core_clk adc_clk spi_sck dac_clk} {
    set path [lindex [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        puts [format "%-8s no paths" $clock]
        continue
    }
    puts [format "%-8s worst setup slack %7.3f ns  %s -> %s" $clock [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
