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

# BEFORE AND AFTER
proc report_endpoint {title iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    puts "ECO $title: [get_property [get_pins $name] slack_max] ns setup slack at $name"
    report_checks -path_delay max -through [get_pins $name] -digits 3 -fields {slew cap fanout}
}
# SPARES
# A spare is free while every input hangs on a spare tie net and its output drives nothing. The nearest free spare
# of a kind is taken.
set used {}
proc free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && ![string match spare_*_tie_* [[driver $net] getName]]} { return 0 }
        if {[$iterm isOutputSignal] && [llength [loads $net]]} { return 0 }
    }
    return 1
}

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

# ROUTING
# Only the nets whose pins changed lose their wires and are routed again. A diode is a cell, so an antenna on a
# changed net is mended in metal: the global route takes a jumper to a higher layer near the gate, and the net is
# routed again.
proc reroute {name before} {
    global block eco_dir
    set touched {}
    dict for {net_name pins} [pin_positions] {
        if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
        set net [$block findNet $net_name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        lappend touched $net_name
    }
    set out [open $eco_dir/reports/eco_nets.txt w]
    puts $out [join [lsort $touched] \n]
    close $out
    puts "ECO nets touched: [llength $touched]"
    global_route -end_incremental -congestion_report_file $eco_dir/reports/congestion_$name.rpt
    detailed_route -output_drc $eco_dir/reports/${name}_drc.rpt -droute_end_iter 10 -verbose 1

    for {set pass 1} {$pass <= 3} {incr pass} {
        check_antennas -report_file $eco_dir/reports/${name}_antennas.rpt
        if {[ant::antenna_violation_count] == 0} break
        repair_antennas -jumper_only -ratio_margin 30
        detailed_route -output_drc $eco_dir/reports/${name}_drc.rpt -droute_end_iter 10 -verbose 1
    }
    check_antennas -report_file $eco_dir/reports/${name}_antennas.rpt
    global_connect
    check_placement
}
