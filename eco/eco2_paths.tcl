source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

# PATHS OF THE CHANGED GATES
# Setup and hold of the registers that ECO 2's gates feed, at both corners, on a database's own extraction: ECO 1's
# for the figures before the change and ECO 2's for those after it.
set label [expr {[info exists ::env(PATHS_LABEL)] ? $::env(PATHS_LABEL) : "after"}]
read_db $::flow_dir/final.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::flow_dir/place.sdc
set_propagated_clock [all_clocks]
read_corner_spef $::flow_dir/final.spef
report_worst_slack -max -digits 3
set block [ord::get_db_block]

proc register_pin {name pin} {
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0} { return "[$inst getName]/$pin" }
    }
    error "ECO: no register $name"
}

set endpoints [list "bus_read_data\[1\]" [register_pin {u_core/u_regs/bus_read_data\[1\]} D] \
                    "blank_level" [register_pin u_core/blank_level D]]
for {set bit 0} {$bit < 5} {incr bit} {
    lappend endpoints "turns_since_alignment\[$bit\]" [register_pin "u_core/turns_since_alignment\\\[$bit\\\]" D]
}

foreach corner {slow fast} {
    foreach {title name} $endpoints {
        set pin [get_pins $name]
        foreach {kind delay} {setup max hold min} {
            set report_file $::flow_dir/reports/eco2_endpoint.rpt
            report_checks -to $pin -path_delay $delay -corner $corner -format end -digits 3 > $report_file
            set text [read [open $report_file]]
            set slack ""
            regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $text -> slack
            if {$slack eq ""} { error "ECO: no $kind check found at $name ($corner)" }
            puts [format "ECO2 %-6s %-5s %-5s %-26s %7.3f ns" $label $corner $kind $title $slack]
        }
    }
    report_checks -to [get_pins [lindex $endpoints 1]] -path_delay max -corner $corner -digits 3 -fields {slew cap fanout}
}
