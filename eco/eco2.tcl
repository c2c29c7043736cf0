source flow/settings.tcl
source flow/libraries.tcl

# ECO 2: THE BLANK AT TURN START FIR_TAPS + 3, ID 0x7FB3
# Spare cells of ECO 1's final database are joined to the logic in metal, by the method of ECO 1. The turn counter's
# compare and enable move from 13 to 15, and the ID read term of bit 1 is set while ID is read.
set base_dir $::env(ECO_BASE_DIR)
set eco_dir $::flow_dir
read_db $base_dir/final.odb
source flow/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set ::clock_tree_built 1
read_sdc $base_dir/place.sdc
set_propagated_clock [all_clocks]
read_corner_spef $base_dir/final.spef
report_worst_slack -max -digits 3
set block [ord::get_db_block]
file mkdir $eco_dir/reports

source eco/eco_lib.tcl

# LOGIC FUNCTIONS
# The value of a net for given values of some input nets, through the combinational cells between them. The gates are
# found by what they compute, so that the change does not depend on the names that synthesis gave. A pin named in
# inverted reads its net inverted, to try a change before it is made.
proc gate_value {inst values} {
    if {![regexp {^sg13g2_([a-z0-9]+)_[0-9]+$} [master $inst] -> kind]} { error "no function for [master $inst]" }
    dict with values {
        switch $kind {
            inv { return [expr {!$A}] }
            buf - dlygate4sd1 - dlygate4sd2 - dlygate4sd3 { return $A }
            nand2 { return [expr {!($A && $B)}] }
            nand3 { return [expr {!($A && $B && $C)}] }
            nand4 { return [expr {!($A && $B && $C && $D)}] }
            nor2 { return [expr {!($A || $B)}] }
            nor3 { return [expr {!($A || $B || $C)}] }
            nor4 { return [expr {!($A || $B || $C || $D)}] }
            and2 { return [expr {$A && $B}] }
            and3 { return [expr {$A && $B && $C}] }
            and4 { return [expr {$A && $B && $C && $D}] }
            or2 { return [expr {$A || $B}] }
            or3 { return [expr {$A || $B || $C}] }
            or4 { return [expr {$A || $B || $C || $D}] }
            nand2b { return [expr {!(!$A_N && $B)}] }
            nand3b { return [expr {!(!$A_N && $B && $C)}] }
            nor2b { return [expr {!$A && $B_N}] }
            xor2 { return [expr {$A != $B}] }
            xnor2 { return [expr {$A == $B}] }
            a21oi { return [expr {!(($A1 && $A2) || $B1)}] }
            o21ai { return [expr {!(($A1 || $A2) && $B1)}] }
            a22oi { return [expr {!(($A1 && $A2) || ($B1 && $B2))}] }
            mux2 { return [expr {$S ? $A1 : $A0}] }
        }
    }
    error "no function for [master $inst]"
}

proc net_value {net values_name inverted depth} {
    upvar $values_name values
    set name [$net getName]
    if {[dict exists $values $name]} { return [dict get $values $name] }
    set source [$net getFirstOutput]
    if {$depth == 0 || $source eq "NULL" || [[[$source getInst] getMaster] isSequential]} {
        error "[$net getName] is not a function of the inputs"
    }
    set inst [$source getInst]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        set value [net_value [$iterm getNet] values $inverted [expr {$depth - 1}]]
        if {"[$inst getName]/$pin_name" in $inverted} { set value [expr {!$value}] }
        dict set pins $pin_name $value
    }
    set value [gate_value $inst $pins]
    dict set values $name $value
    return $value
}

# The net's values for every combination of the inputs, the first input the lowest bit; empty when the net is not a
# function of them.
proc truth_table {net inputs {inverted {}}} {
    set table {}
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} {
        set values [dict create]
        set bit 0
        foreach input $inputs {
            dict set values [$input getName] [expr {($code >> $bit) & 1}]
            incr bit
        }
        if {[catch {net_value $net values $inverted 8} value]} { return {} }
        lappend table $value
    }
    return $table
}

proc table_of {inputs expression} {
    set table {}
    for {set code 0} {$code < (1 << [llength $inputs])} {incr code} { lappend table [expr $expression] }
    return $table
}

# The nets that the combinational cells below some nets drive, up to a number of levels.
proc fanout_nets {nets levels} {
    set found {}
    set front $nets
    for {set level 0} {$level < $levels} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
                set output [output_net $inst]
                if {$output eq "NULL" || $output in $found} continue
                lappend found $output
                lappend next $output
            }
        }
        set front $next
    }
    return $found
}

proc nearest_net {nets point} {
    set best NULL
    foreach net $nets {
        if {$best eq "NULL" || [distance [centre [driver $net]] $point] < [distance [centre [driver $best]] $point]} {
            set best $net
        }
    }
    return $best
}

# Liberty's fanout limit of 8 holds for every net that gains a load.
set fanout_limit 8
proc with_room {nets} {
    lmap net $nets {if {[llength [loads $net]] < $::fanout_limit} {set net} else continue}
}

# The nets that registers or ports drive into the cones of some nets: the inputs of their functions.
proc support {nets} {
    set found {}
    set seen {}
    set pending $nets
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net in $seen} continue
        lappend seen $net
        set source [$net getFirstOutput]
        if {$source eq "NULL" || [[[$source getInst] getMaster] isSequential]} {
            lappend found $net
            continue
        }
        lappend pending {*}[inputs [$source getInst]]
    }
    return $found
}

proc register_bits {name width} {
    set nets {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend nets [[pin [register "$name\\\[$bit\\\]"] Q] getNet] }
    return $nets
}

# TURN COUNTER
# The compare reads bit 1 inverted for 13 (01101). The gate pin that, read inverted, turns the compare into 15
# (01111) is found by trying each pin on bit 1 in the compare's cone, and it must feed the compare alone. Synthesis
# left the enable out of bit 4's carry, since the carry needs 01111, where the count of 13 was never complete. With
# 15 it is, so the carry is gated with the compare.
set turn_bits [register_bits u_core/turns_since_alignment 5]
set turn_start [[pin [register u_core/u_tracker/turn_start] Q] getNet]
set count {(($code & 31) != 13)}
set count_new {(($code & 31) != 15)}
set compares [lmap net [fanout_nets $turn_bits 3] {
    if {[truth_table $net $turn_bits] eq [table_of $turn_bits $count]} {set net} else continue}]
if {[llength $compares] != 1} { error "ECO: [llength $compares] nets compare the turn count with 13" }
set compare [lindex $compares 0]
set bit1 [lindex $turn_bits 1]
set flips {}
foreach iterm [loads $bit1] {
    set flip "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[truth_table $compare $turn_bits [list $flip]] eq [table_of $turn_bits $count_new]} { lappend flips $iterm }
}
if {[llength $flips] != 1} { error "ECO: [llength $flips] pins on bit 1 turn the compare into 15" }
set flip [lindex $flips 0]
set net [output_net [$flip getInst]]
while {$net ne $compare} {
    if {[llength [loads $net]] != 1} { error "ECO: [$net getName] feeds more than the compare" }
    set net [output_net [[lindex [loads $net] 0] getInst]]
}
if {![llength [with_room [list $compare]]]} { error "ECO: the compare [$compare getName] has no room for a load" }

set carry_inputs [concat $turn_bits [list $turn_start]]
set carries [lmap net [fanout_nets $carry_inputs 3] {
    if {[truth_table $net $carry_inputs] eq [table_of $carry_inputs {($code & 47) != 47}]} {set net} else continue}]
if {[llength $carries] != 1} { error "ECO: [llength $carries] nets give bit 4's carry, inverted" }
set carry [lindex $carries 0]
set carry_loads [loads $carry]
puts "ECO joins: turn compare [$compare getName] (loads [lmap iterm [loads $compare] {[$iterm getInst] getName}]), bit 1 read inverted at [[$flip getInst] getName]/[[$flip getMTerm] getName], bit 4 carry [$carry getName] (loads [lmap iterm $carry_loads {[$iterm getInst] getName}])"

# The counter's next state, as a number, for every combination of the inputs of its D cones.
set next_nets [lmap net $turn_bits {[pin [driver $net] D] getNet}]
set next_inputs [concat $carry_inputs [lsort [lmap net [support $next_nets] {
    if {$net in $carry_inputs} continue else {set net}}]]]
proc next_states {} {
    global next_nets next_inputs
    set tables [lmap net $next_nets {truth_table $net $next_inputs}]
    set states {}
    for {set code 0} {$code < (1 << [llength $next_inputs])} {incr code} {
        set state 0
        for {set bit 0} {$bit < 5} {incr bit} { incr state [expr {[lindex $tables $bit $code] << $bit}] }
        lappend states $state
    }
    return $states
}
# The counter clears unless the other inputs keep it, which the next state of 0 with a turn start shows, and it
# counts turn starts until the compare's count.
proc expected_states {states last} {
    set expected {}
    for {set code 0} {$code < [llength $states]} {incr code} {
        set count [expr {$code & 31}]
        set kept [lindex $states [expr {($code & ~31) | 32}]]
        lappend expected [expr {!$kept ? 0 : ($code & 32) && $count != $last ? ($count + 1) & 31 : $count}]
    }
    return $expected
}
set states [next_states]
if {$states ne [expected_states $states 13]} { error "ECO: the counter's next state is not the count to 13" }
puts "ECO joins: the counter's next state over [llength $next_inputs] inputs ([lmap net $next_inputs {$net getName}]) counts to 13"

# ID READ TERM
# The read-back register of bit 1 has an a21oi at D whose B1 holds the register, as bit 4's has in ECO 1. Its A1 read
# term is cleared while ID is read, that is at bus address 0, which makes the register load 1. Address 0 is the
# decode of bits 4 to 6 and of bits 2 and 3 that the register file already has, with bits 0 and 1.
set read_bit [register {u_core/u_regs/bus_read_data\[1\]}]
set read_gate [driver [[pin $read_bit D] getNet]]
if {[master $read_gate] ne "sg13g2_a21oi_1"} { error "ECO: [$read_gate getName] is not an a21oi" }
set hold_inputs [inputs [driver [[pin $read_gate B1] getNet]]]
if {![llength [lmap net [copies [[pin $read_bit Q] getNet]] {if {$net in $hold_inputs} {set net} else continue}]]} {
    error "ECO: [$read_gate getName] B1 does not read the register"
}
set read_term [[pin $read_gate A1] getNet]

set address_bits [register_bits u_core/u_spi/bus_address 7]
set decodes [fanout_nets [concat {*}[lmap net $address_bits {copies $net}]] 3]
proc decode {expression title} {
    global decodes address_bits read_gate
    set table [table_of $address_bits $expression]
    set found [lmap net [with_room $decodes] {if {[truth_table $net $address_bits] eq $table} {set net} else continue}]
    if {![llength $found]} { error "ECO: no net of the register file with room for a load gives $title" }
    return [nearest_net $found [centre $read_gate]]
}
set high_any [decode {($code >> 4) != 0} "bus_address\[6:4\] != 0"]
set middle_any [decode {(($code >> 2) & 3) != 0} "bus_address\[3:2\] != 0"]
set low_bits [lmap net [lrange $address_bits 0 1] {nearest_net [with_room [copies $net]] [centre $read_gate]}]
if {"NULL" in $low_bits} { error "ECO: no copy of bus_address\[1:0\] with room for a load" }
if {![llength [with_room [list $read_term]]]} { error "ECO: the read term [$read_term getName] has no room for a load" }
puts "ECO joins: address decodes [$high_any getName] and [$middle_any getName], bits [lmap net $low_bits {$net getName}], read term [$read_term getName] into [$read_gate getName]/A1"

# BEFORE
foreach endpoint [list [pin $read_bit D] [pin [register u_core/blank_level] D] \
                       {*}[lmap net $turn_bits {pin [driver $net] D}]] {
    report_endpoint "before" $endpoint
}

# SPARES
set count_inverter [take inverter [centre [$flip getInst]] "turn count bit 1, inverted"]
set carry_inverter [take inverter [centre [driver $carry]] "bit 4's carry"]
set carry_nand [take nand [centre [driver $carry]] "bit 4's carry with the enable, inverted"]
set upper_nor [take nor [centre $read_gate] "bus_address\[6:2\] == 0"]
set lower_nor [take nor [centre $read_gate] "bus_address\[1:0\] == 0"]
set term_inverter [take inverter [centre $read_gate] "the read term, inverted"]
set read_aoi [take aoi [centre $read_gate] "the ID read-back term"]

set before [pin_positions]
global_route -start_incremental

# CONNECTIONS
# turn count: the compare reads bit 1 through the inverter
set bit1_inverted [new_net eco2_turn_count1_inverted]
join_pin $count_inverter A $bit1
join_pin $count_inverter Y $bit1_inverted
join_pin [$flip getInst] [[$flip getMTerm] getName] $bit1_inverted

# turn count: bit 4's carry waits for the compare as the other bits do
set carry_positive [new_net eco2_turn_carry4]
set carry_enabled [new_net eco2_turn_carry4_enabled_n]
join_pin $carry_inverter A $carry
join_pin $carry_inverter Y $carry_positive
join_pin $carry_nand A $carry_positive
join_pin $carry_nand B $compare
join_pin $carry_nand Y $carry_enabled
foreach iterm $carry_loads { join_pin [$iterm getInst] [[$iterm getMTerm] getName] $carry_enabled }

# ID: the read term is cleared at bus address 0
set upper_zero [new_net eco2_id_address_upper_zero]
set lower_zero [new_net eco2_id_address_lower_zero]
set read_term_inverted [new_net eco2_id_read_term_inverted]
set read_term_new [new_net eco2_id_read_term]
join_pin $upper_nor A $high_any
join_pin $upper_nor B $middle_any
join_pin $upper_nor Y $upper_zero
join_pin $lower_nor A [lindex $low_bits 0]
join_pin $lower_nor B [lindex $low_bits 1]
join_pin $lower_nor Y $lower_zero
join_pin $term_inverter A $read_term
join_pin $term_inverter Y $read_term_inverted
join_pin $read_aoi A1 $upper_zero
join_pin $read_aoi A2 $lower_zero
join_pin $read_aoi B1 $read_term_inverted
join_pin $read_aoi Y $read_term_new
join_pin $read_gate A1 $read_term_new

# The joined logic computes what the RTL asks, or the stage stops before routing.
if {[truth_table $compare $turn_bits] ne [table_of $turn_bits $count_new]} { error "ECO: the compare is not 15" }
set states [next_states]
if {$states ne [expected_states $states 15]} { error "ECO: the counter's next state is not the count to 15" }
set id_inputs [concat $address_bits [list $read_term]]
if {[truth_table $read_term_new $id_inputs] ne [table_of $id_inputs {($code >> 7) && ($code & 127) != 0}]} {
    error "ECO: the new read term is not the old one cleared at address 0"
}
puts "ECO joins: the counter counts to 15, and the read term of bit 1 is cleared at address 0 alone"

reroute eco2 $before

# AFTER
# The changed nets have the resizer's estimate here; the extraction of the ECO's database gives the figures.
foreach endpoint [list [pin $read_bit D] [pin [register u_core/blank_level] D] \
                       {*}[lmap net $turn_bits {pin [driver $net] D}]] {
    report_endpoint "estimated" $endpoint
}

# Every spare that is joined to logic, ECO 1's and these, is listed for the floorplan check.
set earlier [lsearch -all -inline -not [split [read [open $base_dir/reports/used_spares.txt]] \n] {}]
set out [open $eco_dir/reports/eco2_spares.txt w]
puts $out [join [lsort [lmap inst $used {$inst getName}]] \n]
close $out
set out [open $eco_dir/reports/used_spares.txt w]
puts $out [join [lsort [concat $earlier [lmap inst $used {$inst getName}]]] \n]
close $out
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
