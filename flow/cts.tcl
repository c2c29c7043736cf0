source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

read_db $::flow_dir/place.odb
source flow/rc.tcl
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
# Only the nets below the register taps get trees, and a gate's own net is built only if it is listed. The gate taps
# drive their gates straight, and each gate's branch lays its own wire buffers (run 13: the gates' clocks came 0.6 to
# 1.4 ns from the pad, against 1.0 to 1.9 ns below the gate taps' trees in run 12, and the skew at the slow corner
# fell from 0.746 to 0.496 ns). The names go in as one
# string, because list quoting of the escaped brackets hides them from the tree builder. The kit's fanout limit of 8
# binds clock nets too, so leaf clusters hold eight sinks at most.
set tree_nets {}
foreach tap [dict values $clock_taps] {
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

# CLOCK FANOUT
# The tree builder left a root buffer with 16 loads below the resampler's window gate in runs record 12, against the
# kit's fanout limit of 8, and in run 13 two gate taps drove 16 and 14 gates. A tree buffer or gate tap with more than
# eight loads gets a twin on the same input net, halfway to the loads that it takes over: the half that lies farther
# along the wider side of their spread. A half that is still over the limit is split again.
proc compare_load_centres {axis a b} {
    return [expr {[lindex [centre_of [$a getInst]] $axis] - [lindex [centre_of [$b getInst]] $axis]}]
}
set twins 0
set queue {}
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|clock_gate_tap_)} [$inst getName]]} { lappend queue $inst }
}
while {[llength $queue]} {
    set queue [lassign $queue inst]
    set output [[$inst findITerm X] getNet]
    set loads [input_loads $output]
    if {[llength $loads] <= 8} continue
    set input [[$inst findITerm A] getNet]
    if {[llength [input_loads $input]] >= 8} {
        puts "WARNING: [$inst getName] keeps [llength $loads] loads, its input net has no room for a twin"
        continue
    }
    set xs [lmap iterm $loads {lindex [centre_of [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [centre_of [$iterm getInst]] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list compare_load_centres $axis] $loads]
    set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin$twins]
    set x 0
    set y 0
    foreach iterm $moved {
        lassign [centre_of [$iterm getInst]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    lassign [centre_of $inst] inst_x inst_y
    place_at $twin [expr {($inst_x + $x / [llength $moved]) / 2}] [expr {($inst_y + $y / [llength $moved]) / 2}]
    [$twin findITerm A] connect $input
    set twin_net [clock_net [$twin getName]]
    [$twin findITerm X] connect $twin_net
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin_net
    }
    puts "clock buffer [$inst getName]: [llength $moved] of [llength $loads] loads moved to a twin"
    incr twins
    lappend queue $inst $twin
}
puts "clock buffers split under the fanout limit: $twins"

# GATE SOURCES
# A gate tap serves the gates of a whole region from the centre line, and a gate can stand far from its tap or leaf.
# In runs record 12 the tracker's step gate hung 735 um from its leaf, so that its branch had to be wire buffers alone: it
# came out 0.31 ns late at this stage, and the gate's 88 registers ended latest on the routed database (core_clk skew
# 0.746 ns). A gate more than 250 um from the cell that drives its clock takes the clock from the nearest trunk stage
# instead, where that stage lies within 250 um and has fewer than six loads, which leaves room
# under the fanout limit for the SRAM branches. Taking any nearer stage moved 21 gates on run 13's placement, with
# branches up to 758 um long, and 29 branches stayed over 0.1 ns late. A tree buffer left without loads goes, and so
# does the chain above it.
proc remove_unloaded {inst} {
    while {[string match clkbuf_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {[llength [input_loads $output]] > 0} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set driver [$input getFirstOutput]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
    }
}
proc distance_um {a b} {
    global um
    lassign [centre_of $a] x0 y0
    lassign [centre_of $b] x1 y1
    return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($um)}]
}
set resourced 0
foreach gate $clock_gates {
    if {[is_inverter $gate]} continue
    set input [$gate findITerm CLK]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf [$driver getInst]
    set leaf_distance [distance_um $leaf $gate]
    if {$leaf_distance <= 250} continue
    set nearest {}
    foreach net $trunk_nets {
        if {[llength [input_loads $net]] >= 6} continue
        set distance [distance_um [[$net getFirstOutput] getInst] $gate]
        if {$nearest eq {} || $distance < [lindex $nearest 0]} { set nearest [list $distance $net] }
    }
    if {$nearest eq {} || [lindex $nearest 0] > 250} {
        puts [format "gate %s stays %.0f um from its leaf" [$gate getName] $leaf_distance]
        continue
    }
    $input disconnect
    $input connect [lindex $nearest 1]
    remove_unloaded $leaf
    puts [format "gate %s: clock from %s, %.0f um, instead of its leaf %.0f um away" [$gate getName] \
        [[lindex $nearest 1] getName] [lindex $nearest 0] $leaf_distance]
    incr resourced
}
puts "gates taking their clock from the trunk: $resourced"
refresh_timing

# TARGET
# The registers' target is the later of two: the slowest region's mean, and the earliest time at which every gate's
# registers can be reached with at least one buffer ahead of the gate. A gate far from its clock's driver needs wire
# buffers as well, and the branches below show whether the target can be met (TARGET CHECK). Counting a wire buffer
# for every 250 um here counts the wire twice, since the gate's clock arrival already holds it: on run 12's placement
# that target came out 0.19 ns later, set by a history gate whose branch had met the lower target in runs record 12.
# Arrivals are measured without the SDC's derates, as the clock check measures them.
unset_timing_derate
refresh_timing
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
    puts [format "gate %-52s clock at %.3f ns, %3.0f um from its driver, registers %.3f ns later" [$gate getName] \
        $input_latency [distance_um [[[$input getNet] getFirstOutput] getInst] $gate] $delay]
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
# registers come out at the target. The falling-edge registers aim at the SRAM pins' lead ahead of the target for now,
# and move to their window once every other branch is tuned (FALLING EDGE).
set sram_lead 0.15
proc falling_target {target} {
    global sram_lead
    return [expr {$target - $sram_lead}]
}
set gate_index 0
set falling_branches {}
dict for {gate group} $gate_groups {
    lassign $group input members falling
    set target [expr {$falling ? [falling_target $flop_target] : $flop_target}]
    set name clock_gate_[incr gate_index]
    puts "branch $name drives [$gate getName]"
    if {$falling} { lappend falling_branches $name }
    branch_add $name [$input getNet] $input $target "group_latency {$members} $falling" \
        {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} 5 sg13g2_buf_2
}
refresh_timing
tune_branches 12

# TARGET CHECK
# The target assumed one buffer ahead of each gate. A gate that needs wire buffers on a long way from its clock's
# driver can stay late after tuning: on run 13's placement, a target 0.14 ns lower than run 12's left 43 branches
# late by up to 0.37 ns. The target then moves later by the worst gate's miss, and every region pad
# and gate branch is tuned again to it, so that the registers stay together. The move is made once: the history
# gates in the south channels, 500 to 760 um from their leaves, come out 0.14 to 0.20 ns late again after each
# move, a different one each time, so that repeating the check on run 13's placement only chased the target from
# 2.47 to 2.97 ns. Each tuning has twelve passes, since eight still changed 7 to 14 chains in their last pass.
# A level that sets cts_target_reach_only counts only the branches that are late on their shortest chain, with no
# delay cell left to take out: only those show that the target is out of reach. A late branch that still holds delay
# cells is a tuning miss, which the later tuning passes and the trim stage take up. In the derivative's release 1.7
# the LLRF divide gate's branch, 1.5 ns of delay cells, stood 0.102 ns late after twelve passes and moved every
# register 0.102 ns later, which closed the falling-edge window (runs record 24). The released levels keep the rule
# that built them.
set reach_only [expr {[info exists cts_target_reach_only] && $cts_target_reach_only}]
set late 0.0
set latest {}
dict for {name branch} $branches {
    if {![string match clock_gate_* $name] || [lsearch -exact $falling_branches $name] >= 0} continue
    set error [expr {[uplevel #0 [dict get $branch measure]] - [dict get $branch wanted]}]
    set shortest [lindex [dict get $branch candidates] 0 1]
    set chain [lindex [dict get $branch choice] 1]
    if {$reach_only && $chain ne {} && $chain ne $shortest} {
        if {$error > 0.05} {
            puts [format "target check: branch %s %+.3f ns late with delay cells left, not counted" $name $error]
        }
        continue
    }
    if {$error > $late} {
        set late $error
        set latest $name
    }
}
puts [format "target check: latest gate branch %s %+.3f ns against the target" $latest $late]
if {$late > 0.05} {
    set flop_target [expr {$flop_target + $late}]
    puts [format "register target moved to %.3f ns from the pad" $flop_target]
    dict for {name branch} $branches {
        if {[lsearch -exact $falling_branches $name] >= 0} {
            dict set branches $name wanted [falling_target $flop_target]
        } else {
            dict set branches $name wanted $flop_target
        }
    }
    tune_branches 12
}

# SRAM BRANCHES
# Each SRAM clock pin comes from the nearest trunk stage that has room under the fanout limit, through wire buffers
# and delay cells, and runs the specification's lead ahead of the registers' mean at the slow corner. The mean is
# measured again once the pads and gates are tuned. The lead is built from cell delays like the trees that it is
# measured against, so it shrinks with them at the fast corner. The lead was 0.25 ns until run 13. It is 0.15 ns
# since, because the skew limit binds and the lead counts in it in full, while the SRAM read paths keep about 1.0 ns
# of setup slack without any lead and the input hold that a shorter lead gives back is repaired with delay cells
# (hold buffers stood at 0.99% of the cell area in run 12, against 8%).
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
tune_branches 12

# FALLING EDGE
# A falling-edge register's insertion carries the pad's fall delay, so its window is narrow. It may come no later than
# the insertion limit less that delay, and no earlier than the latest rising register less the skew limit. Each bound
# is kept 0.05 ns inside its limit, and the branches aim at the window's middle. The window is reckoned in routed
# figures, which differ from this stage's estimate by kind of sink. On release 1.2's database, at the slow corner on
# sign-off's parasitics, the falling-edge registers came out 0.216 ns earlier than estimated here (0.175 to 0.233),
# the latest rising register 0.118 ns earlier. In that release the branches aimed 0.15 ns inside the insertion limit
# on the estimate and reached it 3 ps over. With both corners loaded, the p2c pin's fall arrival here reads 0.66 ns
# after the pad pin's, against 0.90 ns with the slow corner alone, so a routed figure is taken: 0.951 ns, release
# 1.2's insertion less its earliest falling-edge register's arrival. Those were two different registers, and the
# pad's own fall delay was 0.888 ns, so this late bound stands 0.063 ns earlier than it must (runs record 18).
# A level may give its own figures in cts_routed_shift, measured on its own routed database.
set routed_shift [dict create falling -0.216 rising_latest -0.118]
if {[info exists cts_routed_shift]} {
    set routed_shift $cts_routed_shift
}
set pad_fall_delay 0.951
set rising_latest 0.0
dict for {region flops} $region_flops {
    foreach iterm $flops { set rising_latest [expr {max($rising_latest, [latency $iterm 0])}] }
}
dict for {gate group} $gate_groups {
    lassign $group input members falling
    if {$falling} continue
    foreach iterm $members { set rising_latest [expr {max($rising_latest, [latency $iterm 0])}] }
}
set falling_late [expr {3.5 - 0.05 - $pad_fall_delay}]
set falling_early [expr {$rising_latest + [dict get $routed_shift rising_latest] - 0.6 + 0.05}]
set falling_aim [expr {($falling_late + $falling_early) / 2 - [dict get $routed_shift falling]}]
puts [format "falling-edge window on the routed database %.3f to %.3f ns from p2c (latest rising register %.3f ns\
    here), aim %.3f ns here" $falling_early $falling_late $rising_latest $falling_aim]
if {$falling_late - $falling_early < 0.1} {
    puts "WARNING: the falling-edge window is narrower than 0.1 ns"
}
foreach name $falling_branches {
    dict set branches $name wanted $falling_aim
}
tune_branches 12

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
