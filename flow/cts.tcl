source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_db $::flow_dir/place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
read_sdc $::flow_dir/place.sdc
set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The SRAM clock pins are hung on the finished tree at an earlier point of their own, so the tree builder must not
# balance them with the flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# CLOCK TREES
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters hold eight sinks at most.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM gets a buffer at its clock pin, fed from the tree net whose arrival puts the pin the specification's
# 0.25 ns ahead of the flops' mean at the slow corner. Only the ungated core_clk tree qualifies. The buffer and wire
# delay behind the tap is first guessed, then measured and the tap chosen again, twice. Only nets with room under the
# fanout limit and a driver within 600 um qualify, which leaves out most leaf nets.
set sram_lead 0.25
proc rise_arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

set flop_arrivals {}
foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "core_clk flops: %d, mean arrival %.3f ns" [llength $flop_arrivals] $flop_mean]

set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL"} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    if {![string match *core_clk_in* [$net getName]]} continue
    lappend tree_nets $net
}

set tap_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set taps {}
foreach pin $sram_clock_pins {
    set inst [$pin getInst]
    set name [$inst getName]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    $pin connect $net
    set buffer [odb::dbInst_create $block $tap_buffer ${name}_clock_tap]
    [$buffer findITerm X] connect $net
    set box [$pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    dict set taps $pin [list $buffer 0.2]
}

set best_tap {}
foreach pass {guess measured again} {
    foreach pin $sram_clock_pins {
        lassign [dict get $taps $pin] buffer behind
        set box [$pin getBBox]
        set best {}
        foreach net $tree_nets {
            set driver [$net getFirstOutput]
            set loads [expr {[llength [$net getITerms]] - 1}]
            set input [$buffer findITerm A]
            if {[$input getNet] ne $net && $loads >= 8} continue
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$distance > [ord::microns_to_dbu 600]} continue
            set arrival [rise_arrival [[$driver getInst] getName]/X]
            set error [expr {abs($arrival + $behind - ($flop_mean - $sram_lead))}]
            if {$best eq {} || $error < [lindex $best 0]} {
                set best [list $error $net $arrival]
            }
        }
        if {$best eq {}} { error "no clock tree net within 600 um of [[$pin getInst] getName]" }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [lindex $best 1]
        dict set taps $pin [list $buffer $behind [lindex $best 2]]
    }
    detailed_placement
    estimate_parasitics -placement
    foreach pin $sram_clock_pins {
        lassign [dict get $taps $pin] buffer behind tap_arrival
        set arrival [rise_arrival [[$pin getInst] getName]/A_CLK]
        dict set taps $pin [list $buffer [expr {$arrival - $tap_arrival}] $tap_arrival]
        set miss [expr {abs($flop_mean - $arrival - $sram_lead)}]
        if {![dict exists $best_tap $pin] || $miss < [lindex [dict get $best_tap $pin] 0]} {
            dict set best_tap $pin [list $miss [[$buffer findITerm A] getNet]]
        }
        puts [format "%s pass %-8s tap %-30s arrival %.3f ns, %.3f ns ahead of the flops" [[$pin getInst] getName] \
            $pass [[[$buffer findITerm A] getNet] getName] $arrival [expr {$flop_mean - $arrival}]]
    }
}

# the best of the three passes stays
foreach pin $sram_clock_pins {
    set input [[lindex [dict get $taps $pin] 0] findITerm A]
    $input disconnect
    $input connect [lindex [dict get $best_tap $pin] 1]
}
detailed_placement
estimate_parasitics -placement
foreach pin $sram_clock_pins {
    set arrival [rise_arrival [[$pin getInst] getName]/A_CLK]
    puts [format "%s final tap %-30s arrival %.3f ns, %.3f ns ahead of the flops" [[$pin getInst] getName] \
        [[lindex [dict get $best_tap $pin] 1] getName] $arrival [expr {$flop_mean - $arrival}]]
}

# PORT BUDGETS
# The SDC is read again now that the tree exists, so that the port budgets count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::flow_dir/place.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3

# TIMING REPAIR
# Hold is repaired at both corners with a margin, after a setup pass. The buffers added for hold are listed for the
# hold-buffer area check.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000

# The setup pass can string dozens of sg13g2_buf_1 in a row on a side input of an adder and then give up on the path
# (1.2 ns lost on the resampler's accumulator). Runs of four or more single-fanout rebuffers are removed, the nets are
# repaired electrically, and the pass repeats without buffering. Shorter runs stay, because they drive long wires.
proc single_rebuffer_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} { return [lindex $loads 0] }
    return {}
}
set chained {}
foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]} continue
    set run [list $inst]
    while {[set next [single_rebuffer_load [lindex $run end]]] ne {}} { lappend run $next }
    if {[llength $run] >= 4} {
        foreach member $run { lappend chained [$member getName] }
    }
}
puts "rebuffers in runs of four or more: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_design
    repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000 -skip_buffering
}
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 8
file mkdir $::flow_dir/reports
set hold_list [open $::flow_dir/reports/hold_buffers.txt w]
set hold_count 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $hold_list [$inst getName]
        incr hold_count
    }
}
if {$hold_count == 0} { puts $hold_list "# no hold buffers" }
close $hold_list
puts "hold buffers: $hold_count"

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_design_area

write_db $::flow_dir/cts.odb
