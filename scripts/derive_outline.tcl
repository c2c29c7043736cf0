# Prints a level's outline as the specification derives it from a placed database after scan, clock tree and hold
# repair: the standard-cell area rounded up to 10,000 um2, then (cells + macros) / utilization over the core height,
# and the die as the core plus the pad ring's margin on each side, rounded up to an even micron.
source flow/settings.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# AREAS
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$cells == 0 || $macro_area == 0.0} {
    error "no standard cells or no macros in $::env(DB)"
}

# OUTLINE
set die_height [expr {[[$block getDieArea] dy] / 1000.0}]
set margin [expr {$bond_allowance + $pad_depth + $ring_gap}]
set core_height [expr {$die_height - 2 * $margin}]
set rounded [expr {10000.0 * ceil($cell_area / 10000.0)}]
set core_width [expr {($rounded + $macro_area) / ($target_utilization * $core_height)}]
set die_width [expr {2 * ceil($core_width / 2 + $margin)}]
puts [format "OUTLINE cells %d, cell area %.0f um2, rounded up %.0f um2, macros %.1f um2" $cells $cell_area $rounded $macro_area]
puts [format "OUTLINE core %.1f x %.1f um, die %.0f x %.0f um, die area %.0f um2" $core_width $core_height \
    $die_width $die_height [expr {$die_width * $die_height}]]
