# FLOORPLAN TARGETS
# These are the specification's figures, kept here apart from the flow's settings so that each holds the other.
set spec_utilization 0.52
set spec_halo 20.0
set spec_channel 150.0
set spec_top_signal_layer Metal5
set spec_pads {
    w {IOVDD IOVSS llrf_turn llrf_strobe llrf_data[7] llrf_data[6] llrf_data[5] llrf_data[4] llrf_data[3] llrf_data[2]
       llrf_data[1] llrf_data[0] VDD VSS adc_data[13] adc_data[12] adc_data[11] adc_data[10] adc_data[9] adc_data[8]
       adc_data[7] adc_clk adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0] adc_ovr}
    e {IOVDD IOVSS VDD VSS kick_blank dac_data[15] dac_data[14] dac_data[13] dac_data[12] dac_data[11] dac_data[10]
       dac_data[9] dac_data[8] dac_clk dac_data[7] dac_data[6] dac_data[5] dac_data[4] dac_data[3] dac_data[2]
       dac_data[1] dac_data[0] VDD VSS IOVDD IOVSS}
    n {IOVDD IOVSS rst_n irq spi_cs_n core_clk spi_sck spi_mosi spi_miso VDD VSS}
    s {IOVDD IOVSS test_mode scan_en VDD VSS}
}
set supply_pads {sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set spec_spare_groups {north_west north_centre north_east middle_north_west middle_north_east middle_south_west
    middle_south_east south_west south_east registers}
set spec_spare_mix {flop 8 nand 8 nor 6 inverter 8 xor 3 xnor 3 mux 4 aoi 3 oai 3 buffer 2}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]

source flow/libraries.tcl
read_db $database
proc set_thread_count {count} {}
source $settings

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}
proc um {value} {
    return [expr {$value / 1000.0}]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# SETTINGS
result settings [expr {abs($target_utilization - $spec_utilization) < 1e-6 && $macro_halo >= $spec_halo
        && $min_channel >= $spec_channel && $max_signal_layer eq $spec_top_signal_layer}] \
    "utilization $target_utilization, halo $macro_halo um, channel $min_channel um, layers $min_signal_layer-$max_signal_layer"

# UTILIZATION
set cell_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master isFiller]} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend macros $inst
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The core is sized for the cells after the clock tree and repair, so a placed database may only lie below the
# target by what those add (about 4 points in the first full pass), and a routed one must meet it.
set utilization [expr {$cell_area / $core_area}]
set routed [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "final"}]
set lowest [expr {$spec_utilization - $utilization_tolerance - ($routed ? 0.0 : 0.04)}]
result utilization [expr {$utilization >= $lowest && $utilization <= $spec_utilization + $utilization_tolerance
        && $unplaced == 0}] \
    [format "%.1f%% of %.0f um2 (%.0f%% +/- %.0f points%s), %d unplaced" [expr {100 * $utilization}] $core_area \
        [expr {100 * $spec_utilization}] [expr {100 * $utilization_tolerance}] \
        [expr {$routed ? "" : ", 4 more below before the tree"}] $unplaced]

# MACROS
# Each macro stands upright, lies in the core, is covered by a blockage reaching at least a halo beyond it, has no
# standard cell within its halo, and faces a channel of at least the specified width with its pin edge.
set halo [ord::microns_to_dbu $spec_halo]
set problems {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$box getDY] <= [$box getDX]} {
        lappend problems "$name not upright ([$macro getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "$name outside the core"
    }
    set keep [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $keep 0] && [$area yMin] <= [lindex $keep 1]
            && [$area xMax] >= [lindex $keep 2] && [$area yMax] >= [lindex $keep 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "$name has no blockage over its halo"
    }
    foreach other [$block getInsts] {
        set master [$other getMaster]
        if {$other eq $macro || [$master isPad] || [$master isCover] || ![$other isPlaced]} continue
        set area [$other getBBox]
        if {[$area xMax] > [lindex $keep 0] && [$area xMin] < [lindex $keep 2]
            && [$area yMax] > [lindex $keep 1] && [$area yMin] < [lindex $keep 3]} {
            lappend problems "[$other getName] inside the halo of $name"
        }
    }

    # The pin edge is the side that the signal pins' centre lies on.
    set sum 0.0
    set count 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr count
    }
    set east [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0}]
    set free [expr {$east ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
    foreach other $macros {
        set area [$other getBBox]
        if {$other eq $macro || [$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
        if {$east && [$area xMin] >= [$box xMax]} {
            set free [expr {min($free, [$area xMin] - [$box xMax])}]
        }
        if {!$east && [$area xMax] <= [$box xMin]} {
            set free [expr {min($free, [$box xMin] - [$area xMax])}]
        }
    }
    if {[um $free] < $spec_channel} {
        lappend problems [format "%s pin edge (%s) faces only %.1f um" $name [expr {$east ? "east" : "west"}] [um $free]]
    }
}
# The level file sourced through the settings gives the macro table.
set table_problems {}
if {![info exists macro_table]} {
    lappend table_problems "flow/levels/$level.tcl sets no macro_table"
    set macro_table {}
}
set table_roles [lmap {role tier orient} $macro_table {set role}]
result macros [expr {[llength $table_roles] > 0 && [llength $macros] == [llength $table_roles] && [llength $problems] == 0}] \
    "[llength $macros] SRAMs, [llength $table_roles] in the $level table[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"

# MACRO TABLE
# The level's table (flow/levels/) gives each SRAM's tier and orientation, and each tier's macros from west to east.
# A macro must lie east of the one before it in its tier, or share its column, as the delay and map macros do.
proc sram_role {name} {
    if {[regexp {u_(coef_[abc]|delay|map)/u_macro$} $name -> role]} {
        return $role
    }
    if {[regexp {g_history\\?\[(\d+)\\?\]\.u_history/u_macro$} $name -> index]} {
        return history$index
    }
    return ""
}

set placed_roles [dict create]
foreach macro $macros {
    set role [sram_role [$macro getName]]
    if {$role eq "" || $role ni $table_roles} {
        lappend table_problems "[$macro getName] has no row in the table"
    } elseif {[dict exists $placed_roles $role]} {
        lappend table_problems "two SRAMs for $role"
    } else {
        dict set placed_roles $role $macro
    }
}
set core_centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set previous [dict create]
foreach {role tier orient} $macro_table {
    if {![dict exists $placed_roles $role]} {
        lappend table_problems "no SRAM for $role"
        continue
    }
    set macro [dict get $placed_roles $role]
    set box [$macro getBBox]
    if {[$macro getOrient] ne $orient} {
        lappend table_problems "$role is [$macro getOrient], not $orient"
    }
    set placed_tier [expr {[$box yMin] > $core_centre_y ? "north" : "south"}]
    if {$placed_tier ne $tier} {
        lappend table_problems "$role stands in the $placed_tier tier, not the $tier tier"
    }
    if {[dict exists $previous $tier]} {
        lassign [dict get $previous $tier] west_role west_box
        if {[$box xMin] < [$west_box xMax] && [$box xMin] != [$west_box xMin]} {
            lappend table_problems "$role is not east of $west_role"
        }
    }
    dict set previous $tier [list $role $box]
}
result "macro table" [expr {[llength $table_problems] == 0}] \
    "[dict size $placed_roles] of [llength $table_roles] $level SRAMs by tier, orientation and west-to-east order[expr {[llength $table_problems] ? ": [join [lrange $table_problems 0 3] {; }]" : ""}]"

# PADS
# A pad belongs to the die edge nearest to it. West and east edges are read north to south, north and south edges
# west to east, as the specification orders them.
set found [dict create w {} e {} n {} s {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match sg13g2_Filler* [$master getName]] || [$master getName] eq "sg13g2_Corner"} continue
    if {[$master getName] eq "bondpad_70x70"} continue
    set box [$inst getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list w [expr {$centre_x - [$die xMin]}] e [expr {[$die xMax] - $centre_x}] \
        s [expr {$centre_y - [$die yMin]}] n [expr {[$die yMax] - $centre_y}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {[dict exists $supply_pads [$master getName]]} {
        set label [dict get $supply_pads [$master getName]]
    } else {
        set net [[$inst findITerm pad] getNet]
        set label [expr {$net eq "NULL" ? "unconnected" : [$net getName]}]
    }
    set key [expr {$edge in {w e} ? -$centre_y : $centre_x}]
    dict lappend found $edge [list $key $label]
}
foreach edge {w e n s} {
    set order {}
    foreach entry [lsort -integer -index 0 [dict get $found $edge]] {
        lappend order [lindex $entry 1]
    }
    set expected [dict get $spec_pads $edge]
    set first_difference ""
    for {set index 0} {$index < max([llength $order], [llength $expected])} {incr index} {
        if {[lindex $order $index] ne [lindex $expected $index]} {
            set first_difference "position [expr {$index + 1}] holds [lindex $order $index], not [lindex $expected $index]"
            break
        }
    }
    result "pads $edge" [expr {$first_difference eq ""}] \
        [expr {$first_difference eq "" ? "[llength $order] pads in order" : $first_difference}]
}

set west_pads [llength [dict get $found w]]
set height [um [$die dy]]
set derived [expr {$west_pads * $pad_pitch + 2 * ($corner_size + $bond_allowance)}]
result "die height" [expr {$height >= $derived && $height - $derived <= [llength $filler_junctions] * $supply_filler_width + 1e-6}] \
    [format "%.1f um, %d west pads give %.1f um before fillers" $height $west_pads $derived]

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $spec_top_signal_layer] getRoutingLevel]
set above {}
set max_layer [$tech findLayer $max_signal_layer]
set min_layer [$tech findLayer $min_signal_layer]
set layers_ok [expr {$max_layer ne "NULL" && $min_layer ne "NULL" && [$max_layer getRoutingLevel] <= $top_level
    && [$min_layer getRoutingLevel] >= 1}]
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend above [$net getName]
            break
        }
    }
}
result "routing layers" [expr {$layers_ok && [llength $above] == 0}] \
    "$min_signal_layer-$max_signal_layer set, $routed routed nets, [llength $above] above $spec_top_signal_layer"

# SCAN
# Spare flops are kept off the chains, and their names start with spare_.
set plain {}
set scan 0
set spare_flops 0
foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } elseif {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
        incr scan
    } else {
        lappend plain [$inst getName]
    }
}
result scan [expr {$scan > 0 && [llength $plain] == 0}] \
    "$scan scan flops, [llength $plain] without scan[expr {[llength $plain] ? ": [lindex $plain 0]" : ""}], $spare_flops spare flops apart"

# CHAINS
# Each chain of the stitching report must run from its llrf_data pad through every flop's scan input to the scan mux
# of its dac_data pad, with six chains in the core_clk domain, one in adc_clk and one in spi_sck.
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "build/flow/reports/scan_chains.txt"}]
# a net and every net that buffers or delay cells repeat it on
proc repeated_nets {net} {
    set found [list $net]
    set frontier [list $net]
    while {[llength $frontier] && [llength $found] < 64} {
        set next {}
        foreach current $frontier {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                if {![regexp {^sg13g2_(buf|dly)} [[[$iterm getInst] getMaster] getName]]} continue
                set output [[[$iterm getInst] findITerm X] getNet]
                if {$output ne "NULL" && $output ni $found} {
                    lappend found $output
                    lappend next $output
                }
            }
        }
        set frontier $next
    }
    return $found
}

set chain_problems {}
set chain_domains {}
set chained 0
set report [open $chain_file]
set chain_lines [split [string trim [read $report]] \n]
close $report
set index 0
while {$index < [llength $chain_lines]} {
    set line [lindex $chain_lines $index]
    if {![regexp {^chain (\d+) domain (core|adc|spi) in llrf_data\[(\d+)\] out dac_data\[(\d+)\] length (\d+)$} $line \
            -> chain domain in_bit out_bit length] || $chain != $in_bit || $chain != $out_bit} {
        error "unreadable chain line: $line"
    }
    lappend chain_domains $domain
    set previous [[[$block findBTerm "llrf_data\[$chain\]"] getNet] getName]
    foreach iterm [[$block findNet $previous] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
            set previous [[[$iterm getInst] findITerm p2c] getNet]
        }
    }
    for {set position 1} {$position <= $length} {incr position} {
        set line [lindex $chain_lines [expr {$index + $position}]]
        if {![regexp {^  (\S+)( falling)?$} $line -> name]} { error "unreadable chain line: $line" }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend chain_problems "$name missing"
            break
        }
        if {[[$inst findITerm SCD] getNet] ni [repeated_nets $previous]} {
            lappend chain_problems "chain $chain broken at $name"
            break
        }
        set previous [[$inst findITerm Q] getNet]
        incr chained
    }
    # the tail reaches the scan mux behind its pad, through buffers at most
    set reached 0
    foreach net [repeated_nets $previous] {
        foreach iterm [$net getITerms] {
            if {![string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} continue
            if {[[$iterm getMTerm] getName] ne "A1"} continue
            foreach output [repeated_nets [[[$iterm getInst] findITerm X] getNet]] {
                foreach sink [$output getITerms] {
                    if {[string match "u_pad_*_dac_data$out_bit" [[$sink getInst] getName]]} { set reached 1 }
                }
            }
        }
    }
    if {!$reached} { lappend chain_problems "chain $chain tail does not reach dac_data\[$chain\]" }
    incr index [expr {$length + 1}]
}
set domain_counts [lmap domain {core adc spi} { llength [lsearch -all $chain_domains $domain] }]
result chains [expr {[llength $chain_problems] == 0 && $domain_counts eq {6 1 1} && $chained == $scan}] \
    "[llength $chain_domains] chains (core, adc, spi: [join $domain_counts {, }]), $chained of $scan flops chained[expr {[llength $chain_problems] ? ": [lindex $chain_problems 0]" : ""}]"

# SPARES
# Every group of the specification holds its whole mix. Each spare input hangs on a net that a spare tie cell
# drives, no other spare output has a load, and no tie net reaches a cell outside the spares. An ECO's database
# names the spares that it used in CHECK_USED_SPARES (one name a line): exactly those are connected.
set spare_kinds [concat [dict keys $spec_spare_mix] tie_low tie_high]
set spare_pattern "^spare_(\\w+?)_([join $spare_kinds |])(\\d+)\$"
set spare_found [dict create]
set spare_problems {}
set spare_total 0
set tie_total 0
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)]} {
    if {![file readable $::env(CHECK_USED_SPARES)]} {
        lappend spare_problems "no list of used spares at $::env(CHECK_USED_SPARES)"
    } else {
        set list_file [open $::env(CHECK_USED_SPARES)]
        set used_spares [lsearch -all -inline -not [split [read $list_file] \n] {}]
        close $list_file
        if {![llength $used_spares]} { lappend spare_problems "the list of used spares is empty" }
    }
}
set used_found 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp $spare_pattern $name -> group kind]} {
        lappend spare_problems "$name is not a spare name"
        continue
    }
    if {[string match tie_* $kind]} {
        incr tie_total
    } else {
        dict incr spare_found $group,$kind
        incr spare_total
    }
    if {$name in $used_spares} {
        incr used_found
        set joined 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set driver [$net getFirstOutput]
            if {[$iterm isInputSignal] && ($driver eq "NULL" || ![string match spare_*_tie_* [[$driver getInst] getName]])} {
                set joined 1
            }
        }
        if {!$joined} { lappend spare_problems "$name is listed as used but is not connected" }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
            set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
            if {$driver eq "NULL" || ![string match spare_*_tie_* [[$driver getInst] getName]]} {
                lappend spare_problems "$name/[$mterm getName] is not on a spare tie net"
            }
        } elseif {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                if {![string match tie_* $kind] || ![string match spare_* [[$other getInst] getName]]} {
                    lappend spare_problems "$name/[$mterm getName] drives [[$other getInst] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend spare_problems "$name/[$mterm getName] drives a port"
            }
        }
    }
}
foreach group $spec_spare_groups {
    set missing {}
    set scale [expr {[info exists spare_scale] ? [dict get $spare_scale [lindex [split $group _] 0]] : 1}]
    dict for {kind number} $spec_spare_mix {
        set number [expr {round($number * $scale)}]
        set count [expr {[dict exists $spare_found $group,$kind] ? [dict get $spare_found $group,$kind] : 0}]
        if {$count != $number} { lappend missing "$count of $number $kind" }
    }
    if {[llength $missing] == [dict size $spec_spare_mix]} {
        lappend spare_problems "group $group missing"
    } elseif {[llength $missing]} {
        lappend spare_problems "group $group holds [join $missing {, }]"
    }
}
foreach key [dict keys $spare_found] {
    set group [lindex [split $key ,] 0]
    if {$group ni $spec_spare_groups} {
        lappend spare_problems "group $group is not in the specification"
        break
    }
}
if {$used_found != [llength $used_spares]} {
    lappend spare_problems "[expr {[llength $used_spares] - $used_found}] listed spares are not in the database"
}
set connected [expr {[llength $used_spares] ? "$used_found connected as listed" : "none connected"}]
result spares [expr {[llength $spare_problems] == 0}] \
    "[llength $spec_spare_groups] groups expected, $spare_total spares and $tie_total tie cells found[expr {[llength $spare_problems] ? ": [join [lrange $spare_problems 0 2] {; }]" : ", $connected"}]"

# SPARE SHARE
# Each region's spares against its standard cells, fill, decap and taps aside. The tiers end at their macros' halos
# and the middle band lies between them. A level that sets spare_share_floor fails a region under it. The released
# levels set none, since their spares alone stand under 1% of the routed cells, and their shares are printed only.
set north_bottom [$core yMax]
set south_top [$core yMin]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMin] > $core_centre_y} {
        set north_bottom [expr {min($north_bottom, [$box yMin] - $halo)}]
    } else {
        set south_top [expr {max($south_top, [$box yMax] + $halo)}]
    }
}
set region_counts [dict create]
foreach region {north middle south} {
    dict set region_counts $region {cells 0 spares 0 ties 0}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set box [$inst getBBox]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region [expr {$centre_y >= $north_bottom ? "north" : ($centre_y <= $south_top ? "south" : "middle")}]
    dict update region_counts $region counts {
        dict incr counts cells
        if {[string match spare_*_tie_* [$inst getName]]} {
            dict incr counts ties
        } elseif {[string match spare_* [$inst getName]]} {
            dict incr counts spares
        }
    }
}
set shares {}
set tied_shares {}
foreach region {north middle south} {
    set counts [dict get $region_counts $region]
    set cells [expr {max(1, [dict get $counts cells])}]
    lappend shares [format "%s %.2f%% of %d" $region [expr {100.0 * [dict get $counts spares] / $cells}] \
        [dict get $counts cells]]
    lappend tied_shares [format "%.2f%%" [expr {100.0 * ([dict get $counts spares] + [dict get $counts ties]) / $cells}]]
}
if {[info exists spare_share_floor]} {
    set low {}
    foreach region {north middle south} {
        set counts [dict get $region_counts $region]
        if {100.0 * [dict get $counts spares] / max(1, [dict get $counts cells]) < $spare_share_floor} {
            lappend low $region
        }
    }
    result "spare share" [expr {[llength $low] == 0}] \
        "[join $shares {, }] (at least $spare_share_floor% in every region[expr {[llength $low] ? ", under it: [join $low {, }]" : ""}])"
} else {
    puts [format "%-5s %-22s %s" INFO "spare share" \
        "[join $shares {, }]; with tie cells [join $tied_shares {, }] (aim 1 to 2% in every region, not judged)"]
}

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
