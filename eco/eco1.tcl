source flow/settings.tcl
source flow/libraries.tcl

# ECO 1: CTRL[4], OFFSET-BINARY DAC WORDS
# Spare cells of the base level's final database are joined to the logic in metal. No cell is added, removed, moved
# or resized, and only the nets whose pins change lose their wires and are routed again.
set base_dir $::env(ECO_BASE_DIR)
set eco_dir $::flow_dir
read_db $base_dir/final.odb
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_sdc $base_dir/place.sdc
set_propagated_clock [all_clocks]
read_corner_spef $base_dir/eco.spef
report_worst_slack -max -digits 3
set block [ord::get_db_block]
file mkdir $eco_dir/reports

# QUERIES
# A register by its RTL name, which synthesis follows with a $ and the cell's kind.
proc register {name} {
    set found [lmap inst [$::block getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0} {$inst getName} else continue}]
    if {[llength $found] != 1} { error "ECO: [llength $found] registers are named $name" }
    return [$::block findInst [lindex $found 0]]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $name" }
    return $iterm
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} { error "ECO: [$net getName] has no driver" }
    return [$iterm getInst]
}

proc master {inst} { return [[$inst getMaster] getName] }

proc inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

proc loads {net} {
    lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {point} { format "(%.1f, %.1f)" {*}[lmap value $point {expr {$value / 1000.0}}] }

# A net and the outputs of the buffers that it drives, which carry the same signal.
proc copies {net} {
    set result [list $net]
    foreach iterm [loads $net] {
        if {[string match sg13g2_buf_* [master [$iterm getInst]]]} { lappend result [output_net [$iterm getInst]] }
    }
    return $result
}

# The gate of a register's D cone, two levels deep, that reads one of the given nets, and its other inputs.
proc cone_gate {register nets} {
    set gate [driver [[pin $register D] getNet]]
    foreach candidate [concat [list $gate] [lmap net [inputs $gate] {driver $net}]] {
        set other [lmap net [inputs $candidate] {if {$net in $nets} continue else {set net}}]
        if {[llength $other] < [llength [inputs $candidate]]} { return [list $candidate $other] }
    }
    error "ECO: no gate in the D cone of [$register getName] reads [lmap net $nets {$net getName}]"
}

proc arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

# LOGIC TO JOIN
set ctrl_bits [lmap name {ctrl_out_enable ctrl_align_edge ctrl_arm} {register u_core/u_regs/$name}]
lassign $ctrl_bits out_enable_bit align_edge_bit arm_bit
set write_data [$block findNet {u_core/bus_write_data\[4\]}]
lassign [cone_gate $out_enable_bit [list [$block findNet {u_core/bus_write_data\[0\]}]]] gate other
if {[llength $other] != 1} { error "ECO: the CTRL write enable is not one net" }
set write_ctrl [lindex $other 0]

set dac_bit [register {u_core/u_out_interp/dac_data\[15\]}]
set dac_word [[pin $dac_bit D] getNet]
lassign [cone_gate $dac_bit [copies [[pin $dac_bit Q] getNet]]] gate other
if {[llength $other] != 1} { error "ECO: the DAC register's hold enable is not one net" }
set dac_hold [lindex $other 0]

# The read-back register's D gate is an a21oi whose B1 holds the register. Its A1 read term may be cleared while
# CTRL is read. The CTRL read select comes from ARM's read term: the NOR3 of ARM inverted and two select nets.
set read_bit [register {u_core/u_regs/bus_read_data\[4\]}]
set read_gate [driver [[pin $read_bit D] getNet]]
if {[master $read_gate] ne "sg13g2_a21oi_1"} { error "ECO: [$read_gate getName] is not an a21oi" }
set hold_inputs [inputs [driver [[pin $read_gate B1] getNet]]]
if {![llength [lmap net [copies [[pin $read_bit Q] getNet]] {if {$net in $hold_inputs} {set net} else continue}]]} {
    error "ECO: [$read_gate getName] B1 does not read the register"
}
set arm_terms {}
foreach net [copies [[pin $arm_bit Q] getNet]] {
    foreach iterm [loads $net] {
        if {![string match sg13g2_inv_* [master [$iterm getInst]]]} continue
        set arm_inverted [output_net [$iterm getInst]]
        foreach load [loads $arm_inverted] {
            if {[master [$load getInst]] eq "sg13g2_nor3_1"} { lappend arm_terms [$load getInst] }
        }
    }
}
if {[llength $arm_terms] != 1} { error "ECO: [llength $arm_terms] NOR3 read terms of ARM" }
set arm_term [lindex $arm_terms 0]
set read_select [lmap net [inputs $arm_term] {if {$net eq $arm_inverted} continue else {set net}}]
if {[llength $read_select] != 2} { error "ECO: the CTRL read select is not two nets" }
set read_term [[pin $read_gate A1] getNet]

puts "ECO joins: CTRL write enable [$write_ctrl getName], write data [$write_data getName]"
puts "ECO joins: DAC bit 15 word [$dac_word getName], hold [$dac_hold getName]"
puts "ECO joins: CTRL read select [lmap net $read_select {$net getName}] from [$arm_term getName], read term [$read_term getName] into [$read_gate getName]/A1"

# BEFORE
proc report_endpoint {title iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts "ECO $title: [get_property [get_pins $name] slack_max] ns setup slack at $name"
    report_checks -path_delay max -through [get_pins $name] -digits 3 -fields {slew cap fanout}
}
report_endpoint "base" [pin $dac_bit D]

# SPARES
# A spare is free while every input hangs on a spare tie net and its output drives nothing.
proc free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && ![string match spare_*_tie_* [[driver $net] getName]]} { return 0 }
        if {[$iterm isOutputSignal] && [llength [loads $net]]} { return 0 }
    }
    return 1
}

set used {}
proc take {kind point role} {
    global block used
    set best NULL
    foreach inst [$block getInsts] {
        if {![regexp "^spare_\\w+_$kind\\d+\$" [$inst getName]] || $inst in $used || ![free $inst]} continue
        if {$best eq "NULL" || [distance [centre $inst] $point] < [distance [centre $best] $point]} { set best $inst }
    }
    if {$best eq "NULL"} { error "ECO: no free spare $kind" }
    lappend used $best
    puts [format "ECO spare %-28s %-18s %s for %s, %.0f um from its logic" [$best getName] [master $best] \
        [microns [centre $best]] $role [expr {[distance [centre $best] $point] / 1000.0}]]
    return $best
}

proc mean_point {insts} {
    set points [lmap inst $insts {centre $inst}]
    list [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
         [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
}

set flop [take flop [mean_point $ctrl_bits] "the CTRL[4] register"]
set ctrl_mux [take mux [centre $flop] "its write multiplexer"]
set far_buffer [take buffer [centre $flop] "the drive towards dac_data\[15\]"]
set select_nor [take nor [centre $read_gate] "the CTRL read select"]
set term_inverter [take inverter [centre $read_gate] "the read term, inverted"]
set read_aoi [take aoi [centre $read_gate] "the read-back term"]
set dac_xor [take xor [centre $dac_bit] "the inverted bit 15"]
set dac_mux [take mux [centre $dac_bit] "the bit 15 load select"]

# CLOCK LEAF
# The leaves of the core_clk tree are the nets below the trunk, through buffers only, that reach register clock
# pins. The new register takes the nearest leaf with room under the fanout limit whose arrival lies within 30 ps of
# the CTRL register's, so that its paths from and to the register file see the skew that theirs do.
set fanout_limit 8
set ctrl_arrival [expr {[::tcl::mathop::+ {*}[lmap bit $ctrl_bits {arrival [pin $bit CLK]}]] / [llength $ctrl_bits]}]
set pending [list [$block findNet core_clk_in]]
set leaves {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set registers 0
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [master $inst]] && [output_net $inst] ne "NULL"} {
            lappend pending [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [master $inst]]} {
            set registers 1
        }
    }
    if {$registers} { lappend leaves $net }
}
set clock_leaf NULL
foreach net $leaves {
    set sinks [loads $net]
    if {[llength $sinks] >= $fanout_limit} continue
    set leaf_arrival [arrival [lindex $sinks 0]]
    if {abs($leaf_arrival - $ctrl_arrival) > 0.030} continue
    set place [centre [driver $net]]
    if {$clock_leaf eq "NULL" || [distance $place [centre $flop]] < [distance [centre [driver $clock_leaf]] [centre $flop]]} {
        set clock_leaf $net
        set clock_leaf_arrival $leaf_arrival
    }
}
if {$clock_leaf eq "NULL"} { error "ECO: no core_clk leaf with room within 30 ps of the CTRL register" }
puts [format "ECO clock leaf %s: %d of %d loads, driver %s at %s, arrival %.3f ns against the CTRL register's %.3f ns" \
    [$clock_leaf getName] [llength [loads $clock_leaf]] $fanout_limit [[driver $clock_leaf] getName] \
    [microns [centre [driver $clock_leaf]]] $clock_leaf_arrival $ctrl_arrival]

# RESET LEAF
# Up from the CTRL register's reset pin through the tree's buffers to its root, then down to every leaf.
set net [[pin $out_enable_bit RESET_B] getNet]
while {[string match sg13g2_buf_* [master [driver $net]]]} {
    set net [lindex [inputs [driver $net]] 0]
}
set reset_root $net
set pending [list $reset_root]
set reset_leaf NULL
while {[llength $pending]} {
    set pending [lassign $pending net]
    set resets 0
    foreach iterm [loads $net] {
        if {[string match sg13g2_buf_* [master [$iterm getInst]]] && [output_net [$iterm getInst]] ne "NULL"} {
            lappend pending [output_net [$iterm getInst]]
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            set resets 1
        }
    }
    if {!$resets || [llength [loads $net]] >= $fanout_limit} continue
    set place [centre [driver $net]]
    if {$reset_leaf eq "NULL" || [distance $place [centre $flop]] < [distance [centre [driver $reset_leaf]] [centre $flop]]} {
        set reset_leaf $net
    }
}
if {$reset_leaf eq "NULL"} { error "ECO: no leaf with room in the reset tree of [$reset_root getName]" }
puts [format "ECO reset leaf %s: %d of %d loads, driver %s at %s, tree root %s" [$reset_leaf getName] \
    [llength [loads $reset_leaf]] $fanout_limit [[driver $reset_leaf] getName] [microns [centre [driver $reset_leaf]]] \
    [$reset_root getName]]

# PIN POSITIONS
proc pin_positions {} {
    set positions [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set positions [$net getName] [lsort [lmap iterm [$net getITerms] {
            format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $positions
}
set before [pin_positions]
global_route -start_incremental

# CONNECTIONS
# Spare logic cells and their tie nets are dont_touch. A used cell is logic from here on and stays free; a tie net
# is held again once its load is cut.
proc join_pin {inst pin_name net} {
    set iterm [pin $inst $pin_name]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "ECO: net $name exists" }
    return $net
}

set offset_binary [new_net eco1_ctrl_offset_binary]
set offset_binary_next [new_net eco1_ctrl_offset_binary_next]
set offset_binary_far [new_net eco1_ctrl_offset_binary_far]
join_pin $flop CLK $clock_leaf
join_pin $flop RESET_B $reset_leaf
join_pin $flop D $offset_binary_next
join_pin $flop Q $offset_binary
join_pin $ctrl_mux A0 $offset_binary
join_pin $ctrl_mux A1 $write_data
join_pin $ctrl_mux S $write_ctrl
join_pin $ctrl_mux X $offset_binary_next
join_pin $far_buffer A $offset_binary
join_pin $far_buffer X $offset_binary_far

# read-back: the read term is cleared while CTRL is read with the bit set, which makes the register load 1
set read_select_net [new_net eco1_ctrl_read_select]
set read_term_inverted [new_net eco1_ctrl_read_term_inverted]
set read_term_new [new_net eco1_ctrl_read_term]
join_pin $select_nor A [lindex $read_select 0]
join_pin $select_nor B [lindex $read_select 1]
join_pin $select_nor Y $read_select_net
join_pin $term_inverter A $read_term
join_pin $term_inverter Y $read_term_inverted
join_pin $read_aoi A1 $offset_binary
join_pin $read_aoi A2 $read_select_net
join_pin $read_aoi B1 $read_term_inverted
join_pin $read_aoi Y $read_term_new
join_pin $read_gate A1 $read_term_new

# bit 15 loads the loaded bit XOR CTRL[4] on every load and holds otherwise
set dac_inverted [new_net eco1_dac_data15_inverted]
set dac_next [new_net eco1_dac_data15_next]
join_pin $dac_xor A $dac_word
join_pin $dac_xor B $offset_binary_far
join_pin $dac_xor X $dac_inverted
join_pin $dac_mux A0 $dac_inverted
join_pin $dac_mux A1 $dac_word
join_pin $dac_mux S $dac_hold
join_pin $dac_mux X $dac_next
join_pin $dac_bit D $dac_next

# ROUTING
set after [pin_positions]
set touched {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend touched $name
}
set out [open $eco_dir/reports/eco_nets.txt w]
puts $out [join [lsort $touched] \n]
close $out
puts "ECO nets touched: [llength $touched]"
global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_eco1.rpt
detailed_route -output_drc $eco_dir/reports/eco1_drc.rpt -droute_end_iter 10 -verbose 1

# ANTENNAS
# A diode is a cell, so an antenna on a changed net is mended in metal: the global route takes a jumper to a higher
# layer near the gate, and the net is routed again.
for {set pass 1} {$pass <= 3} {incr pass} {
    check_antennas -report_file $eco_dir/reports/eco1_antennas.rpt
    if {[ant::antenna_violation_count] == 0} break
    repair_antennas -jumper_only -ratio_margin 30
    detailed_route -output_drc $eco_dir/reports/eco1_drc.rpt -droute_end_iter 10 -verbose 1
}
check_antennas -report_file $eco_dir/reports/eco1_antennas.rpt
global_connect
check_placement

# AFTER
# The changed nets have the resizer's estimate here; the extraction of the ECO's database gives the figures.
report_endpoint "estimated" [pin $dac_bit D]

set out [open $eco_dir/reports/used_spares.txt w]
puts $out [join [lsort [lmap inst $used {$inst getName}]] \n]
close $out
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
