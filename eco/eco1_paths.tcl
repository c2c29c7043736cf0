source flow/settings.tcl
set timing_corners {slow fast}
source flow/libraries.tcl

# PATHS OF THE NEW REGISTER
# Setup, hold, recovery and removal of the CTRL[4] register and of the registers that it feeds, at both corners, on
# the ECO's own extraction. The base level's figure for the dac_data[15] register comes from the ECO stage's log.
read_db $::flow_dir/final.odb
source flow/rc.tcl
set ::clock_tree_built 1
read_sdc $::flow_dir/place.sdc
set_propagated_clock [all_clocks]
read_corner_spef $::flow_dir/final.spef
set sta_recovery_removal_checks_enabled 1
report_worst_slack -max -digits 3
set block [ord::get_db_block]

set used [split [string trim [read [open $::flow_dir/reports/used_spares.txt]]] \n]
set flop [lsearch -inline -glob $used spare_*_flop*]
if {$flop eq ""} { error "ECO: no spare flop in $::flow_dir/reports/used_spares.txt" }

proc register_pin {name pin} {
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0} { return "[$inst getName]/$pin" }
    }
    error "ECO: no register $name"
}

set endpoints [list \
    "CTRL\[4\] D" $flop/D \
    "CTRL\[4\] RESET_B" $flop/RESET_B \
    "dac_data\[15\] D" [register_pin {u_core/u_out_interp/dac_data\[15\]} D] \
    "bus_read_data\[4\] D" [register_pin {u_core/u_regs/bus_read_data\[4\]} D]]

foreach corner {slow fast} {
    foreach {title name} $endpoints {
        set pin [get_pins $name]
        foreach {kind delay} {setup max hold min} {
            set report_file $::flow_dir/reports/eco1_endpoint.rpt
            report_checks -to $pin -path_delay $delay -corner $corner -format end -digits 3 > $report_file
            set text [read [open $report_file]]
            set slack ""
            regexp {\s(-?[0-9]+\.[0-9]+)\s+\((MET|VIOLATED)\)} $text -> slack
            if {$slack eq ""} { error "ECO: no $kind check found at $name ($corner)" }
            set check [expr {[string match *RESET_B $name] ? ($kind eq "setup" ? "recovery" : "removal") : $kind}]
            puts [format "ECO %-5s %-8s %-20s %7.3f ns" $corner $check $title $slack]
        }
        report_checks -to $pin -path_delay max -corner $corner -digits 3 -fields {slew cap fanout}
    }
}
