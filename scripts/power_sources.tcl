# Prints the [power] sources of signoff/tfb_chip.toml: one point on each strip of each supply pad's strap, inside the pad.
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/pdn.odb"}]
set block [ord::get_db_block]

set sources {VDD {} VSS {} IOVDD {} IOVSS {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        set net VDD
    } elseif {$master eq "sg13g2_IOPadVss"} {
        set net VSS
    } elseif {$master eq "sg13g2_IOPadIOVdd"} {
        set net IOVDD
    } elseif {$master eq "sg13g2_IOPadIOVss"} {
        set net IOVSS
    } else {
        continue
    }
    set pad [$inst getBBox]
    set found 0
    set pads($net) [expr {[info exists pads($net)] ? $pads($net) + 1 : 1}]
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {TopMetal1 TopMetal2}} continue
            set x0 [expr {max([$box xMin], [$pad xMin])}]
            set y0 [expr {max([$box yMin], [$pad yMin])}]
            set x1 [expr {min([$box xMax], [$pad xMax])}]
            set y1 [expr {min([$box yMax], [$pad yMax])}]
            if {$x0 >= $x1 || $y0 >= $y1} continue
            set point [format {["%s", %.2f, %.2f]} $layer [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] \
                [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
            dict lappend sources $net $point
            set found 1
        }
    }
    if {!$found} { error "no supply strap inside [$inst getName]" }
}
dict for {net points} $sources {
    if {$pads($net) != 5} { error "$net has $pads($net) pads, not 5" }
    puts "sources.$net = \[[join $points {, }]\]"
}
