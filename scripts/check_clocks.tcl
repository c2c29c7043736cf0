# TARGETS
set domains {core_clk adc_clk spi_sck}
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 3.5}]

proc stop {message} {
    puts "ERROR: $message"
    puts "CLOCKS FAIL"
    exit 1
}

foreach name {DB CORNER} {
    if {![info exists ::env($name)]} {
        stop "environment variable $name is not set"
    }
}
set corner $::env(CORNER)
# The kit has no SRAM Liberty at -40 C, so the fast corner takes the SRAMs' -55 C view.
switch -- $corner {
    slow {
        set stdcell_corner slow_1p08V_125C
        set io_corner slow_1p08V_3p0V_125C
        set sram_corner slow_1p08V_125C
    }
    fast {
        set stdcell_corner fast_1p32V_m40C
        set io_corner fast_1p32V_3p6V_m40C
        set sram_corner fast_1p32V_m55C
    }
    default {
        stop "CORNER must be slow or fast, not '$corner'"
    }
}

# PHYSICAL VIEWS
# The flow's own file reads the LEFs and names the SRAM masters. Its Liberty reads are for the slow corner, so they
# are skipped here and the corner's views are read below.
foreach command {read_liberty set_thread_count} {
    rename $command flow_$command
    proc $command {args} {}
}
source flow/libraries.tcl
foreach command {read_liberty set_thread_count} {
    rename $command {}
    rename flow_$command $command
}
set_thread_count 4

# TIMING VIEWS
set liberty_files [list $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib $platform_dir/lib/sg13g2_io_$io_corner.lib]
set sram_libraries [expr {[info exists ::env(SRAM_LIB_DIR)] ? $::env(SRAM_LIB_DIR) : "$sram_dir/lib"}]
foreach master $sram_masters {
    set sram_liberty($master) $sram_libraries/${master}_$sram_corner.lib
    lappend liberty_files $sram_liberty($master)
}
foreach file $liberty_files {
    if {![file readable $file]} {
        stop "Liberty file $file not found"
    }
    read_liberty $file
}

# SRAM INTERNAL CLOCK PATH
# OpenSTA applies a Liberty max_clock_tree_path only in its summary reports, so the table is read here and added to
# each SRAM's pin arrival. Only scalar and one-dimensional tables (against input transition) are understood, and the
# pin's slew is clamped to the table's range.
proc internal_clock_table {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first max_clock_tree_path $text]
    if {$start < 0} {
        return {}
    }
    set group [string range $text $start [expr {$start + 2000}]]
    if {![regexp {cell_rise\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $group -> template body]} {
        error "$file: max_clock_tree_path has no cell_rise table"
    }
    if {![regexp {values\s*\(([^\)]*)\)} $body -> values]} {
        error "$file: max_clock_tree_path table has no values"
    }
    set values [string map {\" "" , " " \\ " "} $values]
    set index {}
    if {[regexp {index_1\s*\(\s*"([^"]*)"\s*\)} $body -> index]} {
        set index [string map {, " "} $index]
    }
    if {[regexp {index_2} $body] || ([llength $values] > 1 && [llength $values] != [llength $index])} {
        error "$file: max_clock_tree_path table '$template' is not scalar or one-dimensional"
    }
    return [list $index $values]
}

proc table_value {table slew} {
    lassign $table index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set internal_tables {}
foreach master $sram_masters {
    if {[catch {internal_clock_table $sram_liberty($master)} table]} {
        stop $table
    }
    if {$table ne {}} {
        dict set internal_tables $master $table
        puts "SRAM $master: internal clock path from its Liberty added to the pin arrival"
    }
}
if {[dict size $internal_tables] == 0} {
    puts "SRAM Liberty ($sram_corner) gives no internal clock path, so the A_CLK pin arrival is the sink arrival"
}

# DESIGN
if {[catch {read_db $::env(DB)} message]} {
    stop "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "$::env(DB) holds no block"
}
foreach master $sram_masters {
    if {[get_lib_cells -quiet */$master] eq ""} {
        stop "no Liberty cell for $master"
    }
}
read_sdc constraints/func.sdc
# Skew and insertion are tree figures, so the SDC's on-chip variation derates are taken out.
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {[catch {read_spef $::env(SPEF)} message]} {
        stop "cannot read $::env(SPEF): $message"
    }
    set parasitics "from $::env(SPEF)"

    # A SPEF that misses clock nets would leave their wires out and the tree would look fast, so every driver that
    # carries a clock must be annotated.
    sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    foreach line [lrange [split $report "\n"] 1 end] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $line]]]
        if {$pin eq "" || [get_property $pin clocks] eq ""} continue
        # the tree builder's dummy loads drive no net, so they have no parasitics to annotate
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} continue
        lappend unannotated [get_full_name $pin]
    }
    if {[llength $unannotated] > 0} {
        stop "$::env(SPEF) leaves [llength $unannotated] clock drivers unannotated, such as [lindex $unannotated 0]"
    }
} else {
    source $platform_dir/setRC.tcl
    if {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routing"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
}
puts "corner $corner (cells $stdcell_corner, SRAMs $sram_corner), parasitics $parasitics, derates removed"
puts [format "limits: skew %.3f ns, insertion %.3f ns from the clock pad's pad pin" $skew_limit $insertion_limit]

# SINKS
proc active_transition {pin} {
    foreach edge [get_timing_edges -from $pin] {
        foreach arc [$edge timing_arcs] {
            if {[$arc role] eq "setup"} {
                return [$arc from_edge_name]
            }
        }
    }
    return {}
}

proc average {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SRAM INSTANCES
# Every SRAM's clock pin must be counted as a sink of some domain, so the macros are listed by master beforehand.
set sram_instances {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] >= 0} {
        lappend sram_instances [$inst getName]
    }
}
set sram_counted [dict create]

set failures 0
set sink_total 0
foreach domain $domains {
    puts ""
    set clock [get_clocks -quiet $domain]
    set bterm [$block findBTerm $domain]
    if {$clock eq "" || $bterm eq "NULL"} {
        puts "$domain  no such clock or port"
        puts "$domain  FAIL"
        incr failures
        continue
    }

    # Pad
    set pad {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            set pad [$iterm getInst]
        }
    }
    if {$pad eq ""} {
        puts "$domain  no pad on the port's net"
        puts "$domain  FAIL"
        incr failures
        continue
    }
    set pad_name [$pad getName]
    set core_pin [get_pins -quiet $pad_name/p2c]
    set pad_pin [get_pins -quiet $pad_name/pad]
    set pad_arc {}
    if {$core_pin ne "" && $pad_pin ne ""} {
        set pad_arc [get_timing_edges -from $pad_pin -to $core_pin]
    }
    if {$pad_arc eq ""} {
        puts "$domain  pad $pad_name has no arc from pad to p2c"
        puts "$domain  FAIL"
        incr failures
        continue
    }
    puts [format "%-8s pad %s (%s), own delay rise %.3f fall %.3f ns" $domain $pad_name [[$pad getMaster] getName] \
        [get_property $pad_arc delay_max_rise] [get_property $pad_arc delay_max_fall]]

    # Arrivals from p2c
    # Skew is taken from p2c, since a falling-edge sink sees the pad's fall delay and a rising one its rise delay.
    # Insertion is counted from the pad, with the pad's own delay for the sink's edge.
    set latencies {}
    set insertions {}
    set flop_latencies {}
    set sram_latencies {}
    set problems {}
    set counts [dict create flop 0 sram 0 falling 0]
    set seen [dict create]
    foreach clock_edge {rise fall} {
        set origin [get_property $core_pin arrival_max_$clock_edge]
        set pad_delay [expr {$origin - [get_property $pad_pin arrival_max_$clock_edge]}]
        foreach pin [all_registers -${clock_edge}_clock $clock -clock_pins -edge_triggered] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                lappend problems "$name is clocked on both edges"
                continue
            }
            dict set seen $name 1
            set transition [active_transition $pin]
            if {$transition eq ""} {
                lappend problems "$name has no setup check to give its active edge"
                continue
            }
            set arrival [get_property $pin arrival_max_$transition]
            if {$arrival eq "" || abs($arrival) > 1e6} {
                lappend problems "$name has no arrival"
                continue
            }
            set latency [expr {$arrival - $origin}]
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[lsearch -exact $sram_masters $master] >= 0} {
                set internal 0.0
                if {[dict exists $internal_tables $master]} {
                    set slew [get_property $pin slew_max_$transition]
                    set internal [table_value [dict get $internal_tables $master] $slew]
                    set latency [expr {$latency + $internal}]
                }
                lappend sram_latencies [list $latency [file dirname $name] $internal]
                dict incr counts sram
                dict set sram_counted [file dirname $name] $domain
            } else {
                lappend flop_latencies $latency
                dict incr counts flop
            }
            if {$clock_edge eq "fall"} {
                dict incr counts falling
            }
            lappend latencies [list $latency $name]
            lappend insertions [list [expr {$latency + $pad_delay}] $name]
        }
    }

    # Figures
    foreach problem [lrange $problems 0 9] {
        puts "$domain  $problem"
    }
    if {[llength $problems] > 10} {
        puts "$domain  ... [expr {[llength $problems] - 10}] more sinks with problems"
    }
    if {[llength $latencies] == 0} {
        puts "$domain  no sinks"
        puts "$domain  FAIL"
        incr failures
        continue
    }
    incr sink_total [llength $latencies]
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_name
    lassign [lindex $latencies end] latest latest_name
    set mean [average [lmap item $latencies {lindex $item 0}]]
    set skew [expr {$latest - $earliest}]
    lassign [lindex [lsort -real -index 0 $insertions] end] insertion insertion_name
    set ok [expr {[llength $problems] == 0 && $skew <= $skew_limit && $insertion <= $insertion_limit}]
    puts [format "%-8s sinks %d (%d flops, %d SRAMs, %d on the falling edge)" $domain [llength $latencies] \
        [dict get $counts flop] [dict get $counts sram] [dict get $counts falling]]
    puts [format "%-8s arrival from p2c min %.3f mean %.3f max %.3f ns" $domain $earliest $mean $latest]
    puts [format "%-8s earliest %.3f %s" $domain $earliest $earliest_name]
    puts [format "%-8s latest   %.3f %s" $domain $latest $latest_name]
    if {$domain eq "core_clk" && [llength $flop_latencies] > 0} {
        set flop_mean [average $flop_latencies]
        set flop_earliest [tcl::mathfunc::min {*}$flop_latencies]
        set flop_latest [tcl::mathfunc::max {*}$flop_latencies]
        puts [format "%-8s flops alone min %.3f max %.3f ns, spread %.3f ns" $domain $flop_earliest $flop_latest \
            [expr {$flop_latest - $flop_earliest}]]
        foreach item [lsort -index 1 $sram_latencies] {
            lassign $item latency name internal
            puts [format "%-8s SRAM %+.3f ns from the flops' mean %.3f (internal %.3f)  %s" $domain \
                [expr {$latency - $flop_mean}] $flop_mean $internal $name]
        }
    }
    puts [format "%-8s insertion from the pad %.3f ns at %s" $domain $insertion $insertion_name]
    puts [format "%-8s skew %.3f ns, insertion %.3f ns  %s" $domain $skew $insertion [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr failures
    }
}

# Spare flops, named spare_*, have their clock tied low until an ECO uses them, so they are counted apart.
set spare_flops 0
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[string match spare_* [get_full_name $pin]]} { incr spare_flops }
}
set outside [expr {[llength [all_registers -clock_pins -edge_triggered]] - $sink_total - $spare_flops}]
puts ""
puts "registers clocked by none of these domains: $outside"
puts "spare flops with their clock tied: $spare_flops"

# SRAM CLOCK PINS
set uncounted {}
foreach name $sram_instances {
    if {![dict exists $sram_counted [string map {\\ ""} $name]] && ![dict exists $sram_counted $name]} {
        lappend uncounted $name
    }
}
set sram_ok [expr {[llength $sram_instances] > 0 && [llength $uncounted] == 0}]
puts [format "SRAM clock pins counted in skew and insertion: %d of %d SRAMs in the database%s  %s" \
    [dict size $sram_counted] [llength $sram_instances] \
    [expr {[llength $uncounted] ? ", not counted: [join [lrange $uncounted 0 3] {, }]" : ""}] \
    [expr {$sram_ok ? "PASS" : "FAIL"}]]
if {!$sram_ok} {
    incr failures
}
if {$failures > 0} {
    puts "CLOCKS FAIL"
    exit 1
}
puts "CLOCKS PASS"
