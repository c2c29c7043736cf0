# SPARE CELLS
# Every spare's name starts with spare_, the mark that the project's checks read.
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]
set spare_mix {
    flop     sg13g2_sdfrbpq_1 8
    nand     sg13g2_nand2_1   8
    nor      sg13g2_nor2_1    6
    inverter sg13g2_inv_1     8
    xor      sg13g2_xor2_1    3
    xnor     sg13g2_xnor2_1   3
    mux      sg13g2_mux2_1    4
    aoi      sg13g2_a21oi_1   3
    oai      sg13g2_o21ai_1   3
    buffer   sg13g2_buf_2     2
}
set tie_fanout 8

# TIERS AND CHANNELS
# The macro columns of each tier, widened by the halo and merged where they overlap in x, leave the channels
# between them.
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north_tier_bottom [$core yMax]
set south_tier_top [$core yMin]
set columns [dict create north {} south {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    if {[$box yMin] > $centre_y} {
        set north_tier_bottom [expr {min($north_tier_bottom, [$box yMin] - $halo)}]
        dict lappend columns north $column
    } else {
        set south_tier_top [expr {max($south_tier_top, [$box yMax] + $halo)}]
        dict lappend columns south $column
    }
}

proc channels {columns} {
    set merged {}
    foreach column [lsort -integer -index 0 $columns] {
        lassign $column x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged $column
        }
    }
    set gaps {}
    for {set index 1} {$index < [llength $merged]} {incr index} {
        lappend gaps [list [lindex $merged [expr {$index - 1}] 1] [lindex $merged $index 0]]
    }
    return $gaps
}

# GROUP PLACES
set channel_names {2 {west east} 3 {west centre east}}
set groups [dict create]
foreach tier {north south} {
    set gaps [channels [dict get $columns $tier]]
    if {![dict exists $channel_names [llength $gaps]]} {
        error "spares: [llength $gaps] channels in the $tier tier"
    }
    set y [expr {$tier eq "north" ? ($north_tier_bottom + [$core yMax]) / 2 : ([$core yMin] + $south_tier_top) / 2}]
    foreach gap $gaps name [dict get $channel_names [llength $gaps]] {
        dict set groups ${tier}_$name [list [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}] $y]
    }
}

set band_height [expr {$north_tier_bottom - $south_tier_top}]
set west_x [expr {[$core xMin] + [$core dx] / 4}]
set east_x [expr {[$core xMax] - [$core dx] / 4}]
set north_y [expr {$north_tier_bottom - $band_height / 4}]
set south_y [expr {$south_tier_top + $band_height / 4}]
dict set groups middle_north_west [list $west_x $north_y]
dict set groups middle_north_east [list $east_x $north_y]
dict set groups middle_south_west [list $west_x $south_y]
dict set groups middle_south_east [list $east_x $south_y]

# the register file's and the SPI block's cells together
set x 0
set y 0
set count 0
foreach inst [$block getInsts] {
    if {![string match u_core/u_regs* [$inst getName]] && ![string match u_core/u_spi* [$inst getName]]} continue
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
    incr count
}
if {$count == 0} { error "spares: no u_core/u_regs or u_core/u_spi cells" }
dict set groups registers [list [expr {$x / $count}] [expr {$y / $count}]]

# CELLS, TIES AND PLACES
# Each group's cells stand in rows 40 um long with a gap as wide as the cell after each, so that legalization
# moves few of the cells around them. A tie cell drives at most eight inputs, the SDC's fanout limit, and stands
# beside the first cell that it feeds. The flops' reset is tied high and every other input low.
set tie_cells {low {sg13g2_tielo L_LO} high {sg13g2_tiehi L_HI}}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_length [ord::microns_to_dbu 40]
set spare_count 0
set tie_count 0
set kept {}
dict for {group place} $groups {
    set cells {}
    set low_pins {}
    set high_pins {}
    set scale [expr {[info exists spare_scale] ? [dict get $spare_scale [lindex [split $group _] 0]] : 1}]
    foreach {kind master_name number} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        for {set index 0} {$index < round($number * $scale)} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${group}_$kind$index]
            lappend cells $inst
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "RESET_B"} {
                    lappend high_pins $iterm
                } else {
                    lappend low_pins $iterm
                }
            }
        }
    }

    # A level that sets spare_ties_by_pin orders the tied inputs by pin name, so that no tie net joins two pins of one
    # cell. In run 33 sign-off's extraction lost the 0.48 um jumper between a spare flop's D and SCD pins on one tie
    # net while LVS passed.
    if {[info exists spare_ties_by_pin] && $spare_ties_by_pin} {
        set low_pins [lmap pair [lsort -index 0 [lmap iterm $low_pins {list [[$iterm getMTerm] getName] $iterm}]] {
            lindex $pair 1
        }]
    }

    set ties_before [dict create]
    set tie_index [dict create low 0 high 0]
    foreach {level pins} [list low $low_pins high $high_pins] {
        lassign [dict get $tie_cells $level] master_name pin
        for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
            set name spare_${group}_tie_$level[dict get $tie_index $level]
            dict incr tie_index $level
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$tie findITerm $pin] connect $net
            set loads [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
            foreach iterm $loads { $iterm connect $net }
            dict lappend ties_before [[[lindex $loads 0] getInst] getName] $tie
            lappend kept $tie
            $net setDoNotTouch 1
            incr tie_count
        }
    }

    set ordered {}
    foreach inst $cells {
        if {[dict exists $ties_before [$inst getName]]} { lappend ordered {*}[dict get $ties_before [$inst getName]] }
        lappend ordered $inst
    }
    lassign $place centre_x centre_y
    set rows [expr {int(ceil(2.0 * [tcl::mathop::+ {*}[lmap inst $ordered {[$inst getMaster] getWidth}]] / $row_length))}]
    set left [expr {$centre_x - $row_length / 2}]
    set bottom [expr {$centre_y - $rows * $row_height / 2}]
    set bottom [expr {[$core yMin] + (($bottom - [$core yMin]) / $row_height) * $row_height}]
    set x $left
    set row 0
    foreach inst $ordered {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $left + $row_length} {
            set x $left
            incr row
        }
        set snapped [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        $inst setLocation $snapped [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + 2 * $width}]
    }

    foreach inst $cells {
        if {![[$inst getMaster] isSequential]} { lappend kept $inst }
    }
    incr spare_count [llength $cells]
    puts [format "spare group %-18s at %7.1f %7.1f um: %d cells, %d rows" $group \
        [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y] [llength $cells] [expr {$row + 1}]]
}

# DONT TOUCH
# The supplies are joined first, because global_connect skips a dont_touch cell (ODB-0383). The flops get no
# dont_touch, because the tree builder stops on a dont_touch flop (ODB-0370).
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
puts "spare cells: $spare_count in [dict size $groups] groups, $tie_count tie cells"
