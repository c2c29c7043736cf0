# RESET RELEASE TREES
# Each reset synchronizer's output fans out to every register of its domain. General repair buffered these nets by
# slew alone and left their release paths uneven across the die, so each gets a tree of its own here: the reset pins
# are split by recursive bisection into groups of at most eight, each group gets a buffer at its centre, and the
# buffers are grouped the same way up to the root. The tree's nets are kept from later repair.
set reset_fanout 8
set reset_leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set reset_upper_master [[ord::get_db] findMaster sg13g2_buf_8]

proc reset_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# groups of at most reset_fanout pins, split at the median of the longer side
proc reset_groups {iterms} {
    global reset_fanout
    if {[llength $iterms] <= $reset_fanout} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
    # halves that are whole multiples of the fanout keep the leaves full
    set groups [expr {int(ceil(double([llength $sorted]) / $reset_fanout))}]
    set half [expr {($groups / 2) * $reset_fanout}]
    return [concat [reset_groups [lrange $sorted 0 [expr {$half - 1}]]] [reset_groups [lrange $sorted $half end]]]
}

proc build_reset_tree {root_net} {
    global reset_fanout reset_leaf_master reset_upper_master
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set base [regsub -all {[^A-Za-z0-9_]} [$root_net getName] _]
    set level 0
    set created 0
    while {[llength $sinks] > $reset_fanout} {
        incr level
        set master [expr {$level == 1 ? $reset_leaf_master : $reset_upper_master}]
        set inputs {}
        set index 0
        foreach group [reset_groups $sinks] {
            set name ${base}_tree_${level}_[incr index]
            set net [odb::dbNet_create $block ${name}_net]
            set buffer [odb::dbInst_create $block $master $name]
            lassign [reset_centre $group] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm X] connect $net
            [$buffer findITerm A] connect $root_net
            $net setDoNotTouch 1
            lappend inputs [$buffer findITerm A]
            incr created
        }
        set sinks $inputs
    }
    $root_net setDoNotTouch 1
    puts "reset tree [$root_net getName]: $created buffers in $level levels"
}

# The roots are the nets driven from inside a reset synchronizer (its test-mode mux) that reach many reset pins.
set reset_roots {}
foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_reset/} [[$driver getInst] getName]]} continue
    set resets 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
    }
    if {$resets > 2 * $reset_fanout} { lappend reset_roots $net }
}
if {[llength $reset_roots] != 2} {
    error "expected two reset synchronizer outputs, found [llength $reset_roots]"
}
foreach net $reset_roots {
    build_reset_tree $net
}
