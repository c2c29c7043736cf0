source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::flow_dir/synth.v
link_design tfb_chip
read_sdc constraints/func.sdc
source flow/rc.tcl
set block [ord::get_db_block]

# ABC BUFFERS
# Synthesis buffers every long net blindly. They go before the core is sized, and repair adds what placement needs.
if {$remove_abc_buffers} {
    remove_buffers
}

# TIE CELLS
# Synthesis leaves one tie cell per module, which can drive a hundred SRAM pins and every reset pin of the flops
# without reset. Each load gets its own tie cell instead.
foreach tie_port $tie_ports {
    repair_tie_fanout $tie_port
}

# The new tie cells sit where their unplaced loads are, at the origin. They go back to unplaced for the placer.
foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus NONE
    }
}

# PADS BY EDGE
set pads [dict create n {} e {} s {} w {}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    if {![regexp {^u_pad_([nesw])(\d\d)_} [$inst getName] -> edge order]} {
        error "pad [$inst getName] does not follow u_pad_<edge><order>_<name>"
    }
    dict lappend pads $edge [list [scan $order %d] $inst]
}
foreach edge {n e s w} {
    set ordered {}
    foreach entry [lsort -integer -index 0 [dict get $pads $edge]] {
        lappend ordered [lindex $entry 1]
    }
    dict set pads $edge $ordered
}

proc needs_filler {first second} {
    global filler_junctions
    set pair [list [[$first getMaster] getName] [[$second getMaster] getName]]
    return [expr {$pair in $filler_junctions}]
}

proc filler_count {insts} {
    set count 0
    foreach first [lrange $insts 0 end-1] second [lrange $insts 1 end] {
        incr count [needs_filler $first $second]
    }
    return $count
}

# DIE AND CORE
# The west edge is packed, so its pads and fillers set the die height.
set west [dict get $pads w]
set edge_margin [expr {$bond_allowance + $pad_depth}]
set die_height [expr {[llength $west] * $pad_pitch + [filler_count $west] * $supply_filler_width \
    + 2 * ($corner_size + $bond_allowance)}]
set core_height [expr {$die_height - 2 * ($edge_margin + $ring_gap)}]

set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set core_width [expr {($cell_area_estimate + $macro_area) / ($target_utilization * $core_height)}]
set die_width [expr {2 * ceil($core_width / 2 + $edge_margin + $ring_gap)}]

puts [format "die %.1f x %.1f um, core about %.1f x %.1f um, macros %.0f um2" \
    $die_width $die_height $core_width $core_height $macro_area]

set core_origin [expr {$edge_margin + $ring_gap}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_origin $core_origin [expr {$die_width - $core_origin}] [expr {$die_height - $core_origin}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $bond_allowance

# Each edge keeps the specification's order and spreads its spare length evenly between pads. Rows run west to east
# and south to north, so the north-to-south orders of the west and east edges are placed from their far end.
foreach {edge row length} [list \
        n IO_NORTH $die_width \
        s IO_SOUTH $die_width \
        e IO_EAST $die_height \
        w IO_WEST $die_height] {
    set insts [dict get $pads $edge]
    set fillers [filler_count $insts]
    if {$edge in {e w}} {
        set insts [lreverse $insts]
    }
    set span [expr {$length - 2 * $edge_margin}]
    set spare [expr {$span - [llength $insts] * $pad_pitch - $fillers * $supply_filler_width}]
    set gap [expr {2 * floor($spare / [llength $insts] / 2)}]
    set position [expr {$edge_margin + 2 * floor(($spare - $gap * ([llength $insts] - 1)) / 4)}]
    set previous {}
    foreach inst $insts {
        if {$previous ne ""} {
            set pair [expr {$edge in {e w} ? [list $inst $previous] : [list $previous $inst]}]
            if {[needs_filler {*}$pair]} {
                set position [expr {$position + $supply_filler_width}]
            }
        }
        place_pad -row $row -location $position [$inst getName]
        set position [expr {$position + $pad_pitch + $gap}]
        set previous $inst
    }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_names {}
foreach edge {n e s w} {
    foreach inst [dict get $pads $edge] {
        lappend pad_names [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] $pad_names
remove_io_rows

write_db $::flow_dir/floorplan.odb
