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
    RM_IHPSG13_1P_256x64_c2_bm_bist {history0 {history\D*0} history1 {history\D*1} history2 {history\D*2}}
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
foreach role {map delay coef_a coef_b coef_c history0 history1 history2} {
    if {![dict exists $srams $role]} {
        error "no SRAM found for $role"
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
proc place {role x y orientation} {
    global srams
    set inst [dict get $srams $role]
    $inst setOrient $orientation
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
set x [expr {$core_left + $edge_gap}]
set y [expr {$core_top - [turned_height coef_a]}]
place coef_a $x $y R90
set coef_a_right [expr {$x + [turned_width coef_a]}]

set column_left [expr {$core_right - $edge_gap - max([turned_width delay], [turned_width map])}]
set y [expr {$core_top - [turned_height delay]}]
place delay $column_left $y R270
set y [expr {$y - $stack_gap - [turned_height map]}]
place map $column_left $y R270
set x [expr {$column_left - $min_channel - [turned_width coef_c]}]
set y [expr {$core_top - [turned_height coef_c]}]
place coef_c $x $y R90

# coef B splits what is left between the resampler channel and the centre gap evenly. At the minimum channel, the two
# coefficient lanes spilled across coef B, whose Metal3 is blocked, into the centre gap.
set spare [expr {$x - $coef_a_right - [turned_width coef_b]}]
set x [expr {$coef_a_right + max($min_channel, round($spare / 2.0))}]
set y [expr {$core_top - [turned_height coef_b]}]
place coef_b $x $y R270

# SOUTH TIER
# History 0 and history 1 face one channel, history 2 faces the second channel from the east edge. History 1 splits
# the width between the macros evenly. At the minimum channel, history 0's lane spilled across history 1 over Metal3
# that the macro blocks, and with two thirds to the first channel, history 2's multiplier spread into the middle band
# and missed setup by 1.6 ns.
set x [expr {$core_left + $edge_gap}]
place history0 $x $core_bottom R90
set history0_right [expr {$x + [turned_width history0]}]
set x [expr {$core_right - $edge_gap - [turned_width history2]}]
place history2 $x $core_bottom R270
set spare [expr {$x - $history0_right - [turned_width history1]}]
set x [expr {$history0_right + max($min_channel, round($spare / 2.0))}]
place history1 $x $core_bottom R270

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
foreach {name left right} {
    "resampler channel" coef_a coef_b
    "output interpolator channel" coef_c delay
    "history 0 to 1 channel" history0 history1
    "history 1 to 2 channel" history1 history2
} {
    set width [expr {([[[dict get $srams $right] getBBox] xMin] - [[[dict get $srams $left] getBBox] xMax]) / 1000.0}]
    puts [format "%-28s %7.2f um" $name $width]
}

write_db $::flow_dir/macros.odb
