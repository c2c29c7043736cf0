source flow/settings.tcl
source flow/libraries.tcl

read_db $::flow_dir/scan.odb

# SUPPLY NETS
# Cell rails, pad buses and SRAM bars join their nets here, after scan replacement, which fails on connected rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

# Abutment joined each pad bus into a net of its own, which global_connect leaves alone. Every pin on such a net,
# the supply pads' bond pads included, moves to the supply net of its bus.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![regexp {\.(vdd|vss|iovdd|iovss)_RING$} [$net getName] -> bus]} continue
    set supply [$block findNet [string toupper $bus]]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $supply
    }
    odb::dbNet_destroy $net
}

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 {*}$metal5_strap -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 {*}$topmetal1_strap -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 {*}$topmetal2_strap -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Turned upright, the SRAMs' Metal4 supply bars run east to west, parallel to Metal5, every 11.24 um per net. Metal5
# straps lie on every third bar of each net and the TopMetal1 straps land on them. Via stacks at every bar left no
# Metal5 track over the macros, and these straps leave three quarters of it to signal routing.
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ni $sram_cells} {
        lappend sram_cells $master
    }
}
define_pdn_grid -name sram -macro -cells $sram_cells -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 {*}$sram_bar_strap
add_pdn_stripe -grid sram -layer TopMetal1 {*}$sram_strap
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# PAD CONNECTIONS
# The pads' own supply buses run inside the I/O cells, vdd 22 to 40 um and vss 2 to 20 um from the cell's inner edge.
# Each VDD and VSS pad gets a 60 um strap to its ring, so the core is fed only there. VDD, the outer ring, is reached on
# TopMetal2 from the pad's TopMetal2 pin. VSS crosses the VDD ring on the layer that the ring side does not use. A strap
# is narrowed to the widest stretch of its pad that no other net's shape on its layer crosses.
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set top_via [$tech findVia TopVia2EWNS]
set core [$block getCoreArea]
set um [ord::microns_to_dbu 1.0]

# Where the grid already joins the two layers, as at a ring corner, a second array of cuts would break the TopVia2
# spacing rules, so the box is left alone.
proc place_vias {swire box} {
    global top_via um
    lassign $box x0 y0 x1 y1
    foreach other [[$swire getNet] getSWires] {
        foreach shape [$other getWires] {
            if {![$shape isVia] || [$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            if {[regexp {^(TopVia2|via6_7)} [$via getName]]} { return }
        }
    }
    set pitch [expr {round(1.96 * $um)}]
    set inset [expr {round(1.0 * $um)}]
    for {set x [expr {$x0 + $inset}]} {$x <= $x1 - $inset} {incr x $pitch} {
        for {set y [expr {$y0 + $inset}]} {$y <= $y1 - $inset} {incr y $pitch} {
            odb::dbSBox_create $swire $top_via $x $y STRIPE
        }
    }
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Widest stretch of {low high} along the edge that avoids other nets' shapes on the layer within the strap's reach.
proc free_stretch {net layer low high reach_low reach_high along} {
    global block um
    set blocked {}
    foreach other [$block getNets] {
        if {$other eq $net || ![$other isSpecial]} continue
        foreach swire [$other getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set box_low [expr {$along eq "y" ? [$box xMin] : [$box yMin]}]
                set box_high [expr {$along eq "y" ? [$box xMax] : [$box yMax]}]
                set box_along_low [expr {$along eq "y" ? [$box yMin] : [$box xMin]}]
                set box_along_high [expr {$along eq "y" ? [$box yMax] : [$box xMax]}]
                if {$box_high <= $reach_low || $box_low >= $reach_high} continue
                lappend blocked [list [expr {$box_along_low - 2 * $um}] [expr {$box_along_high + 2 * $um}]]
            }
        }
    }
    set stretches [list [list $low $high]]
    foreach cut $blocked {
        lassign $cut cut_low cut_high
        set remaining {}
        foreach stretch $stretches {
            lassign $stretch s0 s1
            if {$cut_high <= $s0 || $cut_low >= $s1} {
                lappend remaining $stretch
                continue
            }
            if {$cut_low > $s0} { lappend remaining [list $s0 $cut_low] }
            if {$cut_high < $s1} { lappend remaining [list $cut_high $s1] }
        }
        set stretches $remaining
    }
    set best {}
    foreach stretch $stretches {
        if {$best eq "" || [lindex $stretch 1] - [lindex $stretch 0] > [lindex $best 1] - [lindex $best 0]} {
            set best $stretch
        }
    }
    return $best
}

# A strip that would stand closer than the layer's spacing to one of its own net's core straps, without touching it,
# gives up that side. In run 33 a core VSS strap ran into the north ring 0.78 um beside a strip and broke TopMetal1
# spacing, since the stretch above avoids other nets only. Straps that cross a strip merge with it and stay.
proc keep_clear {net layer strap along} {
    global um
    lassign $strap x0 y0 x1 y1
    set spacing [$layer getSpacing]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
            set dx [expr {max([$box xMin] - $x1, $x0 - [$box xMax])}]
            set dy [expr {max([$box yMin] - $y1, $y0 - [$box yMax])}]
            if {($dx < 0 && $dy < 0) || $dx >= $spacing || $dy >= $spacing} continue
            set across [expr {$along eq "x" ? $dx : $dy}]
            if {$across < 0} {
                error "[$net getName] strap [$box xMin] [$box yMin] [$box xMax] [$box yMax] ends within the spacing of a pad strip's end"
            }
            if {$along eq "x"} {
                if {[$box xMin] >= $x1} { set x1 [expr {[$box xMin] - 2 * $um}] } else { set x0 [expr {[$box xMax] + 2 * $um}] }
            } else {
                if {[$box yMin] >= $y1} { set y1 [expr {[$box yMin] - 2 * $um}] } else { set y0 [expr {[$box yMax] + 2 * $um}] }
            }
            puts [format "%s pad strip trimmed clear of its own strap at x %.2f um" [$net getName] \
                [expr {[$box xMin] / double($um)}]]
        }
    }
    return [list $x0 $y0 $x1 $y1]
}

proc ring_segment {net layer side} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $layer} continue
            set horizontal [expr {[$box getDX] > [$box getDY]}]
            if {$side in {n s} != $horizontal} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    # the side's segment is the one nearest the pad
    set index [dict get {w 0 s 1 e 2 n 3} $side]
    set order [expr {$side in {w s} ? "-increasing" : "-decreasing"}]
    return [lindex [lsort -integer $order -index $index $found] 0]
}

proc connect_pad {inst net} {
    global block core um topmetal1 topmetal2 pad_straps
    set pad [$inst getBBox]
    if {[$pad xMax] <= [$core xMin]} {
        set side w
    } elseif {[$pad xMin] >= [$core xMax]} {
        set side e
    } elseif {[$pad yMax] <= [$core yMin]} {
        set side s
    } else {
        set side n
    }
    set is_vdd [expr {[$net getSigType] eq "POWER"}]
    set ring_layer [expr {$side in {w e} ? $topmetal1 : $topmetal2}]
    set strap_layer [expr {$is_vdd || $side in {w e} ? $topmetal2 : $topmetal1}]
    set ring [ring_segment $net $ring_layer $side]

    # depth into the pad where the strap starts, from the inner edge
    set depth [expr {round(($is_vdd ? 38.5 : 19.0) * $um)}]
    set along [expr {$side in {w e} ? "y" : "x"}]
    if {$along eq "y"} {
        set low [expr {[$pad yMin] + 5 * $um}]
        set high [expr {[$pad yMax] - 5 * $um}]
    } else {
        set low [expr {[$pad xMin] + 5 * $um}]
        set high [expr {[$pad xMax] - 5 * $um}]
    }
    switch $side {
        w { set reach [list [expr {[$pad xMax] - $depth}] [lindex $ring 2]] }
        e { set reach [list [lindex $ring 0] [expr {[$pad xMin] + $depth}]] }
        s { set reach [list [expr {[$pad yMax] - $depth}] [lindex $ring 3]] }
        n { set reach [list [lindex $ring 1] [expr {[$pad yMin] + $depth}]] }
    }
    set stretch [free_stretch $net $strap_layer $low $high {*}$reach $along]
    set width [expr {min(60 * $um, [lindex $stretch 1] - [lindex $stretch 0])}]
    set centre [expr {([lindex $stretch 0] + [lindex $stretch 1]) / 2}]

    # TopMetal wider than 30 um needs slits, so a wide strap is laid as strips of 28 um at most, 5 um apart.
    set gap [expr {5 * $um}]
    set strips [expr {int(ceil(double($width + $gap) / (33 * $um)))}]
    set strip_width [expr {($width - ($strips - 1) * $gap) / $strips}]
    set swire [odb::dbSWire_create $net ROUTED]
    for {set index 0} {$index < $strips} {incr index} {
        set low_edge [expr {$centre - $width / 2 + $index * ($strip_width + $gap)}]
        set high_edge [expr {$low_edge + $strip_width}]
        if {$along eq "y"} {
            set strap [list [lindex $reach 0] $low_edge [lindex $reach 1] $high_edge]
        } else {
            set strap [list $low_edge [lindex $reach 0] $high_edge [lindex $reach 1]]
        }
        set strap [keep_clear $net $strap_layer $strap $along]
        odb::dbSBox_create $swire $strap_layer {*}$strap STRIPE
        dict lappend pad_straps [$inst getName] [list $strap_layer {*}[overlap $strap [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]]]
        if {$strap_layer ne $ring_layer} {
            place_vias $swire [overlap $strap $ring]
        }
        if {!$is_vdd && $side in {w e}} {
            # the pad's vss bus is on TopMetal1 only
            switch $side {
                w { set bus [list [expr {[$pad xMax] - 20 * $um}] [$pad yMin] [expr {[$pad xMax] - 2 * $um}] [$pad yMax]] }
                e { set bus [list [expr {[$pad xMin] + 2 * $um}] [$pad yMin] [expr {[$pad xMin] + 20 * $um}] [$pad yMax]] }
            }
            place_vias $swire [overlap $strap $bus]
        }
    }
    return [format "%s %s %.0f um" [$inst getName] $side [expr {double($width) / $um}]]
}

set pad_straps [dict create]
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadVdd { puts [connect_pad $inst [$block findNet VDD]] }
        sg13g2_IOPadVss { puts [connect_pad $inst [$block findNet VSS]] }
    }
}

# I/O SUPPLY BUSES
# The pads' iovdd and iovss buses join by abutment alone, so the database holds no wire of IOVDD or IOVSS. Each bus
# row gets a TopMetal1 wire along its edge, exactly over the cells' own bus shapes, from the first pad cell to the
# last. The GDS is unchanged by it, and the grid checks can follow the ring from the I/O supply pads.
set io_buses [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(IOPad|Filler)} $master]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= [$core xMin]} {
        set side w
    } elseif {[$box xMin] >= [$core xMax]} {
        set side e
    } elseif {[$box yMax] <= [$core yMin]} {
        set side s
    } else {
        set side n
    }
    foreach pin {iovdd iovss} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            if {[$layer getName] ne "TopMetal1"} continue
            # bus rows run the length of the cell, across the edge
            if {$side in {n s}} {
                if {[$rect dx] != [$box getDX]} continue
                set key [list $pin $side [$rect yMin] [$rect yMax]]
                set span [list [$rect xMin] [$rect xMax]]
            } else {
                if {[$rect dy] != [$box getDY]} continue
                set key [list $pin $side [$rect xMin] [$rect xMax]]
                set span [list [$rect yMin] [$rect yMax]]
            }
            if {[dict exists $io_buses $key]} {
                lassign [dict get $io_buses $key] low high
                set span [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
            }
            dict set io_buses $key $span
        }
    }
}
set io_wires 0
dict for {key span} $io_buses {
    lassign $key pin side across_low across_high
    lassign $span low high
    set net [$block findNet [string toupper $pin]]
    set swire [odb::dbSWire_create $net ROUTED]
    if {$side in {n s}} {
        odb::dbSBox_create $swire $topmetal1 $low $across_low $high $across_high STRIPE
    } else {
        odb::dbSBox_create $swire $topmetal1 $across_low $low $across_high $high STRIPE
    }
    incr io_wires
}
puts "I/O supply bus wires: $io_wires"

# SUPPLY TERMINALS
# Each strap's end over its pad cell is a pin of the net, where the supply leaves the pad. The grid checks then see the
# core fed from the VDD and VSS pads and from nowhere else.
dict for {name boxes} $pad_straps {
    set inst [$block findInst $name]
    set net [expr {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd" ? [$block findNet VDD] : [$block findNet VSS]}]
    set bterm [odb::dbBTerm_create $net [$net getName]_[regsub {^u_pad_} $name {}]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
    }
    $pin setPlacementStatus FIRM
}

# The I/O supplies leave their pads on the bus wires.
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_IOPadIOVdd { set net [$block findNet IOVDD] }
        sg13g2_IOPadIOVss { set net [$block findNet IOVSS] }
        default { continue }
    }
    set pad [$inst getBBox]
    set pad_box [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]
    set bterm [odb::dbBTerm_create $net [$net getName]_[regsub {^u_pad_} [$inst getName] {}]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $topmetal1} continue
            lassign [overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pad_box] x0 y0 x1 y1
            if {$x0 < $x1 && $y0 < $y1} {
                odb::dbBox_create $pin $topmetal1 $x0 $y0 $x1 $y1
            }
        }
    }
    $pin setPlacementStatus FIRM
}

# CHECKS
# check_power_grid fails on any supply pin that the grid does not reach from a pad, the SRAMs' bars included.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set sram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            incr sram_pins
        }
    }
}
puts "SRAM supply pins reached from the pads: $sram_pins"

write_db $::flow_dir/pdn.odb
