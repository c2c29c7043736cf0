# Scan chains stitched by placement. Sourced by the placement stage after global placement.
set block [ord::get_db_block]

# CLOCK DOMAINS
# Each flop's clock is traced back through buffers, inverters and clock gates to its pad. An odd number of inverters
# marks a flop on the falling edge.
proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad]} {
            regexp {^u_pad_[nsew]\d+_(.*)$} [$inst getName] -> port
            return [list $port $inverted]
        }
        if {[regexp {^sg13g2_inv_} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } elseif {[regexp {^sg13g2_(buf|dly)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^sg13g2_slgcp_} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    error "scan: no clock pad behind [[$iterm getInst] getName]"
}

set domain_flops [dict create core {} adc {} spi {}]
set falling [dict create]
set domain_of_pad {core_clk core adc_clk adc spi_sck spi}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue
    lassign [clock_source [$inst findITerm CLK]] pad inverted
    if {![dict exists $domain_of_pad $pad]} { error "scan: [$inst getName] clocked from $pad" }
    dict lappend domain_flops [dict get $domain_of_pad $pad] $inst
    dict set falling $inst $inverted
}

# CHAIN ORDER
# Six core chains share the core domain in bands along y. Each chain runs from the west edge, where its scan input
# pad is, to the east edge, where its output mux is, in a serpentine over 60 um columns. Falling-edge flops go to the
# head of their chain, so that each is loaded half a cycle before the rising flop behind it.
set column_width 60.0
proc serpentine {flops column_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set column [expr {int([ord::dbu_to_microns $x] / $column_width)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc head_first {flops falling} {
    set head {}
    set rest {}
    foreach inst $flops {
        if {[dict get $falling $inst]} { lappend head $inst } else { lappend rest $inst }
    }
    return [concat $head $rest]
}

set core_flops {}
foreach inst [dict get $domain_flops core] {
    lappend core_flops [list [lindex [$inst getLocation] 1] $inst]
}
set core_flops [lsort -integer -index 0 $core_flops]
set core_chains 6
set chains {}
for {set band 0} {$band < $core_chains} {incr band} {
    set first [expr {$band * [llength $core_flops] / $core_chains}]
    set last [expr {($band + 1) * [llength $core_flops] / $core_chains - 1}]
    set members {}
    foreach entry [lrange $core_flops $first $last] { lappend members [lindex $entry 1] }
    lappend chains [list core [head_first [serpentine $members $column_width] $falling]]
}
foreach domain {adc spi} {
    lappend chains [list $domain [head_first [serpentine [dict get $domain_flops $domain] $column_width] $falling]]
}

# NO SYNCHRONIZER AT A TAIL
# A chain that ends on a synchronizer's first stage would carry a metastable value straight to the pad.
proc first_stage {inst} {
    set name [$inst getName]
    return [expr {[string match *stage1* $name] || [string match *fall_stage* $name]}]
}
set fixed {}
foreach chain $chains {
    lassign $chain domain flops
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        if {![first_stage $inst] && ![dict get $falling $inst]} break
    }
    if {$index < 0} { error "scan: every $domain flop is a synchronizer stage or falling-edge flop" }
    set flops [concat [lreplace $flops $index $index] [list $inst]]
    lappend fixed [list $domain $flops]
}
set chains $fixed

# PORTS
# Chains are matched to scan bits by the mean y of their flops against the llrf_data pads on the west edge.
proc pad_of_port {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "scan: no pad on $port"
}

set bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend bits [list [lindex [[pad_of_port $block "llrf_data\[$bit\]"] getLocation] 1] $bit]
}
set bits [lsort -integer -index 0 $bits]
set keyed {}
foreach chain $chains {
    set sum 0
    foreach inst [lindex $chain 1] { incr sum [lindex [$inst getLocation] 1] }
    lappend keyed [list [expr {$sum / [llength [lindex $chain 1]]}] $chain]
}
set keyed [lsort -integer -index 0 $keyed]

# STITCHING
file mkdir $::flow_dir/reports
set report [open $::flow_dir/reports/scan_chains.txt w]
foreach entry $keyed bit_entry $bits {
    lassign [lindex $entry 1] domain flops
    set bit [lindex $bit_entry 1]

    set in_pad [pad_of_port $block "llrf_data\[$bit\]"]
    set previous [[$in_pad findITerm p2c] getNet]
    foreach inst $flops {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
    }

    # The chain's last flop drives the scan-out mux through a sg13g2_buf_4 beside it. A chain can end on a DAC
    # output register: in run 15 dac_data[7]'s register drove the dac_data[1] pad's mux 555 um away as well as its
    # own pad, 128 fF and 0.89 ns from clock to output, and its pin missed the board window by 0.035 ns.
    set last [lindex $flops end]
    set scan_out_net [odb::dbNet_create $block "[$last getName]_scan_out"]
    set scan_out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "[$last getName]_scan_out_buffer"]
    [$scan_out_buffer findITerm A] connect $previous
    [$scan_out_buffer findITerm X] connect $scan_out_net
    $scan_out_buffer setLocation {*}[$last getLocation]
    $scan_out_buffer setPlacementStatus PLACED
    set previous $scan_out_net

    # the output mux input that test_mode selects is driven by a tie cell until now
    set net [[[pad_of_port $block "dac_data\[$bit\]"] findITerm c2p] getNet]
    set tie {}
    for {set depth 0} {$depth < 4 && $tie eq {}} {incr depth} {
        set driver [[$net getFirstOutput] getInst]
        if {[regexp {^sg13g2_mux2_} [[$driver getMaster] getName]]} {
            set tie [[[$driver findITerm A1] getNet] getFirstOutput]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    if {$tie eq {} || ![string match sg13g2_tielo* [[[$tie getInst] getMaster] getName]]} {
        error "scan: no tied scan mux behind dac_data\[$bit\]"
    }
    set tie_net [$tie getNet]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $previous
        }
    }
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net

    puts $report "chain $bit domain $domain in llrf_data\[$bit\] out dac_data\[$bit\] length [llength $flops]"
    foreach inst $flops {
        puts $report "  [$inst getName][expr {[dict get $falling $inst] ? { falling} : {}}]"
    }
    puts "scan chain $bit: $domain, [llength $flops] flops"
}
close $report
