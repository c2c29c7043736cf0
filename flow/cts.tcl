source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_db $::flow_dir/place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
read_sdc $::flow_dir/place.sdc
set block [ord::get_db_block]

# SRAM CLOCKS OFF THE TREE
# The SRAM clock pins get branches of their own once the tree is built, so the tree builder must not balance them
# with the flops.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
}

# TRUNK AND TAPS
# The trunk, its taps and the branch tuning are in their own file. Falling-edge flops get an inverter each first, so
# that every inverter is balanced like a clock gate.
repair_clock_inverters
source flow/clock_trunk.tcl
detailed_placement

# LEAF TREES
# Only the nets below the taps get trees, and a gate's own net is built only if it is listed. The names go in as one
# string, because list quoting of the escaped brackets hides them from the tree builder. The kit's fanout limit of 8
# binds clock nets too, so leaf clusters hold eight sinks at most.
set tree_nets {}
foreach tap [concat [dict values $clock_taps] [dict values $gate_taps]] {
    append tree_nets " [[[$tap findITerm X] getNet] getName]"
}
foreach gate $clock_gates {
    append tree_nets " [[gate_output $gate] getName]"
}
append tree_nets " adc_clk_in spi_sck_in"
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -repair_clock_nets
set_propagated_clock [all_clocks]
refresh_timing

# TARGET
# The registers' target is the later of two: the slowest region's mean, and the earliest time at which every gate's
# registers can be reached with at least one buffer ahead of the gate.
set pad_name [[$pad_pin getInst] getName]
set clock_origin [dict create rise [get_property [get_pins $pad_name/p2c] arrival_max_rise] \
    fall [get_property [get_pins $pad_name/p2c] arrival_max_fall]]
set region_flops [region_registers]
set flop_target 0.0
dict for {region flops} $region_flops {
    set flop_target [expr {max($flop_target, [group_latency $flops 0])}]
}
set gate_groups [dict create]
foreach gate $clock_gates {
    set falling [is_inverter $gate]
    set input [$gate findITerm [expr {$falling ? "A" : "CLK"}]]
    set members [gate_members $gate]
    set input_latency [latency $input 0]
    set delay [expr {[group_latency $members $falling] - $input_latency}]
    dict set gate_groups $gate [list $input $members $falling]
    set flop_target [expr {max($flop_target, $input_latency + [chain_delay sg13g2_buf_2] + $delay)}]
    puts [format "gate %-52s clock at %.3f ns, registers %.3f ns later" [$gate getName] $input_latency $delay]
}
puts [format "register target %.3f ns from the pad" $flop_target]

# REGION PADS
# A chain between the trunk and each register tap brings the region's registers to the target. Only registers hang
# below these taps, so the pads move nothing else.
dict for {region tap} $clock_taps {
    set input [$tap findITerm A]
    branch_add clock_pad_$region [$input getNet] $input $flop_target \
        "group_latency \[dict get \$region_flops $region\] 0" \
        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 6 {}
}

# GATE BRANCHES
# Each gate and falling-edge inverter takes a chain between its leaf of the gate tree and its clock pin, so that its
# registers come out at the target. Registers on the falling edge come out a little earlier: their insertion from the
# pad carries the pad's fall delay (0.85 ns at slow, against 0.14 ns for the rise), which took the FIFO
# synchronizer's falling-edge flops to 3.595 ns, over the 3.5 ns limit, in runs record 10. There they sat 2.706 ns
# from p2c, between the earliest SRAM clock pin (2.466 ns) and the latest flop (2.964 ns). A lead of 0.2 ns gave
# 3.478 ns on the tree stage's estimate, 22 ps inside; 0.3 ns keeps them about at the earliest SRAM pin, so the skew
# over all sinks grows little.
set falling_lead 0.3
set gate_index 0
dict for {gate group} $gate_groups {
    lassign $group input members falling
    set target [expr {$falling ? $flop_target - $falling_lead : $flop_target}]
    branch_add clock_gate_[incr gate_index] [$input getNet] $input $target "group_latency {$members} $falling" \
        {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 5 sg13g2_buf_2
}
refresh_timing
tune_branches 8

# SRAM BRANCHES
# Each SRAM clock pin comes from the nearest trunk stage that has room under the fanout limit, through wire buffers
# and delay cells, and runs the specification's lead ahead of the registers' mean at the slow corner. The mean is
# measured again once the pads and gates are tuned. The lead is built from cell delays like the trees that it is
# measured against, so it shrinks with them at the fast corner.
set sram_lead 0.25
set register_latencies {}
dict for {region flops} $region_flops {
    lappend register_latencies {*}[lmap iterm $flops {latency $iterm 0}]
}
dict for {gate group} $gate_groups {
    lassign $group input members falling
    lappend register_latencies {*}[lmap iterm $members {latency $iterm $falling}]
}
set register_mean [mean $register_latencies]
puts [format "registers' mean %.3f ns from the pad, target %.3f ns" $register_mean $flop_target]

set sram_index 0
foreach pin $sram_clock_pins {
    set box [$pin getBBox]
    set nearest {}
    foreach net $trunk_nets {
        if {[llength [input_loads $net]] >= 8} continue
        lassign [centre_of [[$net getFirstOutput] getInst]] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $net] }
    }
    set net [lindex $nearest 1]
    $pin connect $net
    branch_add clock_sram_[incr sram_index] $net $pin [expr {$register_mean - $sram_lead}] "latency $pin 0" \
        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 6 sg13g2_buf_4
}
refresh_timing
tune_branches 8

# BRANCH REPORT
set misses 0
dict for {name branch} $branches {
    set error [expr {[uplevel #0 [dict get $branch measure]] - [dict get $branch wanted]}]
    puts [format "branch %-17s %5.0f um  %+.3f ns  %s" $name [dict get $branch length] $error \
        [lmap master [lindex [dict get $branch choice] 1] {string range $master 7 end}]]
    if {abs($error) > 0.1} { incr misses }
}
if {$misses} { puts "WARNING: $misses clock branches miss their arrival by more than 0.1 ns" }
dict for {region flops} $region_flops {
    set values [lmap iterm $flops {latency $iterm 0}]
    puts [format "region %-12s %4d registers at %.3f to %.3f ns, mean %.3f" $region [llength $flops] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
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

# LEAF BUFFERS AT THEIR REGISTERS
# Legalization can push a leaf buffer of the tree far from the registers that it drives where the rows are full:
# in runs record 10 the FIR operand clock's leaves stood up to 480 um from their registers, and their clock pins
# missed the 150 ps slew limit at the typical corner. Each buffer that drives registers alone and stands more than
# 100 um from their centre goes back to that centre before the last legalization.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} continue
    set x 0
    set y 0
    set count 0
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential]} { set registers_only 0 }
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$registers_only || $count == 0} continue
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    lassign [$inst getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 100]} {
        $inst setLocation $x $y
        incr moved
    }
}
puts "leaf buffers moved back to their registers: $moved"

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
report_design_area

write_db $::flow_dir/cts.odb
