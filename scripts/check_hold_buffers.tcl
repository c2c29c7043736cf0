set area_limit 0.08

proc stop {message} {
    puts "ERROR: $message"
    puts "HOLD BUFFERS FAIL"
    exit 1
}

foreach name {DB LIST} {
    if {![info exists ::env($name)]} {
        stop "environment variable $name is not set"
    }
}

# HOLD BUFFER LISTS
# Each stage that repairs hold writes one instance name a line, or the single line "# no hold buffers". LIST names
# one list or several, separated by spaces, and every one of them must be readable and well formed.
set names {}
foreach list [split [string trim $::env(LIST)]] {
    if {$list eq ""} continue
    if {[catch {open $list} channel]} {
        stop "cannot read $list"
    }
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set listed {}
    set declared_empty [expr {[string trim [lindex $lines 0]] eq "# no hold buffers"}]
    foreach line $lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength [split $line]] != 1} {
            stop "$list: not one instance name: '$line'"
        }
        lappend listed $line
    }
    if {$declared_empty && [llength $listed] > 0} {
        stop "$list says there are no hold buffers but names [llength $listed]"
    }
    if {!$declared_empty && [llength $listed] == 0} {
        stop "$list names no instance and does not say \"# no hold buffers\""
    }
    lappend names {*}$listed
}
if {[string trim $::env(LIST)] eq ""} {
    stop "LIST names no file"
}
set names [lsort -unique $names]

# DESIGN
if {[catch {read_db $::env(DB)} message]} {
    stop "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "$::env(DB) holds no block"
}

proc area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# STANDARD-CELL AREA
# Pads, bond pads, SRAMs, fill, decap and tap cells are left out. The kit's decap cells are CORE SPACER like its
# fill.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]
    incr cell_count
}
if {$cell_count == 0} {
    stop "$::env(DB) has no standard cells"
}

# HOLD BUFFER AREA
set hold_area 0.0
set found 0
set missing {}
set masters [dict create]
set not_cells {}
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend missing $name
        continue
    }
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend not_cells "$name ([$master getName])"
    }
    incr found
    set hold_area [expr {$hold_area + [area $master]}]
    dict incr masters [$master getName]
}

# REPORT
puts [format "standard cells: %d, %.0f um2" $cell_count $cell_area]
puts [format "hold buffers listed: %d, found: %d, not found: %d" [llength $names] $found [llength $missing]]
foreach name [lrange $missing 0 19] {
    puts "  not found: $name"
}
if {[llength $missing] > 20} {
    puts "  ... and [expr {[llength $missing] - 20}] more not found"
}
dict for {master count} $masters {
    puts [format "  %-24s %6d" $master $count]
}
foreach item $not_cells {
    puts "  not a standard cell: $item"
}
set ratio [expr {$hold_area / $cell_area}]
puts [format "hold buffer area %.0f um2, %.2f%% of the standard-cell area (limit under %.0f%%)" $hold_area \
    [expr {100 * $ratio}] [expr {100 * $area_limit}]]

set ok [expr {$ratio < $area_limit && [llength $not_cells] == 0 && ($declared_empty || $found > 0)}]
if {!$declared_empty && $found == 0} {
    puts "no listed name is in the database"
}
if {!$ok} {
    puts "HOLD BUFFERS FAIL"
    exit 1
}
puts "HOLD BUFFERS PASS"
