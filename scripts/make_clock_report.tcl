proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

foreach name {DB CORNER SPEF SDC OUT} {
    if {![info exists ::env($name)]} {
        stop "environment variable $name is not set"
    }
}
foreach name {DB SPEF SDC} {
    if {![file readable $::env($name)]} {
        stop "$::env($name) not found"
    }
}
if {[catch {source flow/handoff_corner.tcl} message]} {
    stop $message
}

# DESIGN
if {[catch {read_db $::env(DB)} message]} {
    stop "cannot read $::env(DB): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
    stop "cannot read $::env(SPEF): $message"
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A pin's arrival and slew can be read only once timing is up to date, or OpenROAD crashes. The summary brings it up
# to date and leaves the worst path in the log.
report_checks -path_delay max -format end -group_path_count 1

# CLOCK PIN SLEW
# The slowest transition at any register or SRAM clock pin of each clock, whichever edge it takes.
set lines {}
foreach clock [all_clocks] {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    if {[llength $pins] == 0} continue
    set worst 0.0
    set worst_pin {}
    set total 0.0
    foreach pin $pins {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set total [expr {$total + $slew}]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend lines [format "%s\t%d\t%.4f\t%.4f\t%s" [get_full_name $clock] [llength $pins] $worst \
        [expr {$total / [llength $pins]}] $worst_pin]
}

set out [open $::env(OUT) w]
puts $out "corner\t$corner_name"
puts $out [join $lines "\n"]
close $out
puts "clock slew $corner_name: [llength $lines] clocks written to $::env(OUT)"
