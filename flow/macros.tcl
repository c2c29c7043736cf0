source flow/settings.tcl
source flow/libraries.tcl

read_db $::flow_dir/floorplan.odb
set block [ord::get_db_block]

# SRAMS BY ROLE
# Every SRAM is found by its master, and the wrapper's instance name tells the copies of one master apart.
set role_pattern {
    RM_IHPSG13_1P_256x16_c2_bm_bist {map {u_map}}
    RM_IHPSG13_1P_256x32_c2_bm_bist {delay {u_delay}}
    RM_IHPSG13_1P_64x64_c2_bm_bist {coef_a {coef_a} coef_b {coef_b} coef_c {coef_c}}
    RM_IHPSG13_1P_256x64_c2_bm_bist {history0 {history\D*0} history1 {history\D*1} history2 {history\D*2}
                                     history3 {history\D*3}}
}
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $role_pattern $master]} continue
    set found 0
    dict for {role pattern} [dict get $role_pattern $master] {
        if {[regexp $pattern [$inst getName]]} {
            if {[dict exists $srams $role]} {
                error "two SRAMs match $role: [[dict get $srams $role] getName] and [$inst getName]"
            }
            dict set srams $role $inst
            set found 1
        }
    }
    if {!$found} {
        error "SRAM [$inst getName] ($master) has no place in the floorplan"
    }
}
# The level's macro table names every SRAM that the netlist must hold, and no other.
set table_roles {}
set orientation [dict create]
set south_roles {}
foreach {role tier orient} $macro_table {
    lappend table_roles $role
    dict set orientation $role $orient
    if {$tier eq "south"} {
        lappend south_roles $role
    }
}
foreach role $table_roles {
    if {![dict exists $srams $role]} {
        error "no SRAM found for $role"
    }
}
foreach role [dict keys $srams] {
    if {$role ni $table_roles} {
        error "SRAM [[dict get $srams $role] getName] ($role) is not in the level's macro table"
    }
}

# Turned upright, each macro is as wide as its master is tall. R90 puts the pin edge on the east side and R270 on
# the west side. The two orientations also run the data bits in opposite directions, which lines up history 0's
# upper lane with history 1's first lane across their channel.
proc turned_width {role} {
    global srams
    return [expr {[[[dict get $srams $role] getMaster] getHeight] / 1000.0}]
}
proc turned_height {role} {
    global srams
    return [expr {[[[dict get $srams $role] getMaster] getWidth] / 1000.0}]
}
proc place {role x y} {
    global srams orientation
    set inst [dict get $srams $role]
    $inst setOrient [dict get $orientation $role]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

# NORTH TIER
# coef A and coef B face the resampler channel near the west edge, coef C and the delay and map column face the
# output interpolator channel near the east edge. The gap between the pairs, on the core's centre line, takes the
# clock trunk and the SPI and register logic below the north pads.
# A level that sets north_pin_phase moves each macro whose pin edge faces east by less than a global-routing cell,
# so that the edge lies that far inside a cell. Global routing overflowed on Metal3 in the cell next to coef A's and
# coef C's pin edges where the edge lay 0.8, 1.9 or 6.4 um inside its cell, and at no edge that lay 3.2 to 4.0 um
# inside (runs record 21).
proc pin_phase_shift {right} {
    global north_pin_phase routing_cell
    if {![info exists north_pin_phase]} { return 0.0 }
    return [expr {fmod($north_pin_phase - fmod($right, $routing_cell) + $routing_cell, $routing_cell)}]
}
set x [expr {$core_left + $edge_gap}]
set x [expr {$x + [pin_phase_shift [expr {$x + [turned_width coef_a]}]]}]
set y [expr {$core_top - [turned_height coef_a]}]
place coef_a $x $y
set coef_a_right [expr {$x + [turned_width coef_a]}]

set column_left [expr {$core_right - $edge_gap - max([turned_width delay], [turned_width map])}]
set y [expr {$core_top - [turned_height delay]}]
place delay $column_left $y
set y [expr {$y - $stack_gap - [turned_height map]}]
place map $column_left $y

# A level that sets north_channels gives the resampler channel and the centre gap their widths, and the output
# interpolator channel takes the rest. Otherwise coef C stands the least channel from the delay and map column and
# coef B splits what is left between the resampler channel and the centre gap evenly. At the minimum channel, the
# two coefficient lanes spilled across coef B, whose Metal3 is blocked, into the centre gap.
if {[info exists north_channels]} {
    set x [expr {$coef_a_right + [dict get $north_channels resampler]}]
    set y [expr {$core_top - [turned_height coef_b]}]
    place coef_b $x $y
    set x [expr {$x + [turned_width coef_b] + [dict get $north_channels centre]}]
    set x [expr {$x + [pin_phase_shift [expr {$x + [turned_width coef_c]}]]}]
    if {$column_left - $x - [turned_width coef_c] < $min_channel} {
        error "the output interpolator channel is narrower than $min_channel um"
    }
    set y [expr {$core_top - [turned_height coef_c]}]
    place coef_c $x $y
} else {
    set x [expr {$column_left - $min_channel - [turned_width coef_c]}]
    set y [expr {$core_top - [turned_height coef_c]}]
    place coef_c $x $y
    set spare [expr {$x - $coef_a_right - [turned_width coef_b]}]
    set x [expr {$coef_a_right + max($min_channel, round($spare / 2.0))}]
    set y [expr {$core_top - [turned_height coef_b]}]
    place coef_b $x $y
}

# SOUTH TIER
# The table's order runs from the west edge to the east edge. Two neighbours stand back to back, their halos
# touching, where the western one faces west and the eastern one east; every other gap is a channel. The channels
# share the width that the macros and backs leave evenly, the last one taking the rounding. In the base level, history
# 0 and history 1 face one channel and history 2 faces the second from the east edge: at the minimum channel, history
# 0's lane spilled across history 1 over Metal3 that the macro blocks, and with two thirds to the first channel,
# history 2's multiplier spread into the middle band and missed setup by 1.6 ns.
proc faces_east {role} {
    global orientation
    return [expr {[dict get $orientation $role] in {R90 MXR90}}]
}
set gaps {}
set channels 0
foreach west [lrange $south_roles 0 end-1] east [lrange $south_roles 1 end] {
    if {![faces_east $west] && [faces_east $east]} {
        lappend gaps back
    } else {
        lappend gaps channel
        incr channels
    }
}
set first [lindex $south_roles 0]
set last [lindex $south_roles end]
set first_right [expr {$core_left + $edge_gap + [turned_width $first]}]
set last_left [expr {$core_right - $edge_gap - [turned_width $last]}]
set spare [expr {$last_left - $first_right}]
foreach role [lrange $south_roles 1 end-1] {
    set spare [expr {$spare - [turned_width $role]}]
}
foreach gap $gaps {
    if {$gap eq "back"} {
        set spare [expr {$spare - 2 * $macro_halo}]
    }
}
set x [expr {$core_left + $edge_gap}]
place $first $x $core_bottom
set right $first_right
foreach role [lrange $south_roles 1 end-1] gap [lrange $gaps 0 end-1] {
    set x [expr {$right + ($gap eq "back" ? 2 * $macro_halo : max($min_channel, round($spare / double($channels))))}]
    place $role $x $core_bottom
    set right [expr {$x + [turned_width $role]}]
}
place $last $last_left $core_bottom

# HALOS
# Rows under the macros and their halos are cut, and a hard blockage over each halo keeps the global placer out too.
# The 20 um strips between the outer columns' halos and the core's side edges keep their rows, so that the capture
# registers of the west pads and the DAC registers of the east pads can sit level with their pads.
foreach inst [dict values $srams] {
    set box [$inst getBBox]
    set halo [ord::microns_to_dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 10

# CHANNEL REPORT
set gap_names {}
foreach west [lrange $south_roles 0 end-1] east [lrange $south_roles 1 end] gap $gaps {
    lappend gap_names "$west to $east [expr {$gap eq "back" ? "backs" : "channel"}]" $west $east
}
foreach {name left right} [list \
    "resampler channel" coef_a coef_b \
    "centre gap" coef_b coef_c \
    "output interpolator channel" coef_c delay {*}$gap_names] {
    set width [expr {([[[dict get $srams $right] getBBox] xMin] - [[[dict get $srams $left] getBBox] xMax]) / 1000.0}]
    puts [format "%-28s %7.2f um" $name $width]
}

write_db $::flow_dir/macros.odb
