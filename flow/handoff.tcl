read_db $::env(DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set dbu [$block getDefUnits]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

# NETLISTS
write_verilog $out_dir/tfb_chip.v
write_verilog -include_pwr_gnd $out_dir/tfb_chip.pwr.v

# BOND PADS
# Every pin of the abstract is a bond pad's opening on TopMetal2. The database's own supply terminals sit on the pad
# straps, and IOVDD and IOVSS have none, so the pins are built from the bond pads instead.
set pins [dict create]
set supplies [dict create]
set inner [list 0 0 [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} continue
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL"} {
        error "bond pad [$inst getName] is not connected"
    }
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend pins [$net getName] $rect
    if {[$net getSigType] in {POWER GROUND}} {
        dict set supplies [$net getName] [$net getSigType]
    }

    # keep-out inside the ring of bond pads
    set name [$inst getName]
    lassign $inner left bottom right top
    switch -glob -- $name {
        *_w[0-9]* { set left [expr {max($left, [$box xMax])}] }
        *_e[0-9]* { set right [expr {min($right, [$box xMin])}] }
        *_s[0-9]* { set bottom [expr {max($bottom, [$box yMax])}] }
        *_n[0-9]* { set top [expr {min($top, [$box yMin])}] }
    }
    set inner [list $left $bottom $right $top]
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $pins [$bterm getName]]} {
        error "port [$bterm getName] has no bond pad"
    }
}

# ABSTRACT
set die [$block getDieArea]
set lef [open $out_dir/tfb_chip.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO tfb_chip"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN tfb_chip 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach name [lsort -dictionary [dict keys $pins]] {
    puts $lef "  PIN $name"
    if {[dict exists $supplies $name]} {
        puts $lef "    DIRECTION INOUT ;"
        puts $lef "    USE [dict get $supplies $name] ;"
    } else {
        puts $lef "    DIRECTION [[$block findBTerm $name] getIoType] ;"
        puts $lef "    USE SIGNAL ;"
    }
    foreach rect [lsort -dictionary [dict get $pins $name]] {
        puts $lef "    PORT\n      LAYER TopMetal2 ;"
        puts $lef "        RECT [join [lmap value $rect {um $value}]] ;"
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

# Everything below TopMetal2 is blocked up to the bond pads' outer edge, and TopMetal2 inside them.
set outer {}
foreach rects [dict values $pins] {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$outer eq ""} {
            set outer $rect
        }
        lassign $outer left bottom right top
        set outer [list [expr {min($left, $x0)}] [expr {min($bottom, $y0)}] \
            [expr {max($right, $x1)}] [expr {max($top, $y1)}]]
    }
}
puts $lef "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set rect [expr {[$layer getName] eq "TopMetal2" ? $inner : $outer}]
    puts $lef "    LAYER [$layer getName] ;"
    puts $lef "      RECT [join [lmap value $rect {um $value}]] ;"
}
puts $lef "  END"
puts $lef "END tfb_chip\n\nEND LIBRARY"
close $lef
puts "abstract: [dict size $pins] pins, [llength [join [dict values $pins]]] bond pads"
