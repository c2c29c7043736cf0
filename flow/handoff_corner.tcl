# CORNER
# One corner's views alone. With several corners loaded, a generated clock's latency and a timing model's arcs mix
# them, so every script that times the chip reads exactly one corner.
set corner_name $::env(CORNER)
switch -- $corner_name {
    slow - slow_1p08V_125C {
        set corner_name slow_1p08V_125C
        set stdcell_corner slow_1p08V_125C
        set io_corner slow_1p08V_3p0V_125C
        set sram_corner slow_1p08V_125C
    }
    typ - typ_1p20V_25C {
        set corner_name typ_1p20V_25C
        set stdcell_corner typ_1p20V_25C
        set io_corner typ_1p2V_3p3V_25C
        set sram_corner typ_1p20V_25C
    }
    fast - fast_1p32V_m40C {
        set corner_name fast_1p32V_m40C
        set stdcell_corner fast_1p32V_m40C
        set io_corner fast_1p32V_3p6V_m40C
        set sram_corner fast_1p32V_m55C   ;# the kit has no SRAM view at -40 C
    }
    default {
        error "CORNER must be slow, typ or fast, not '$corner_name'"
    }
}

# PHYSICAL VIEWS
# The flow's file reads the LEFs and names the SRAM masters. Its Liberty reads are for the slow corner alone, so they
# are skipped while it is sourced.
foreach command {read_liberty set_thread_count} {
    rename $command flow_$command
    proc $command {args} {}
}
source flow/libraries.tcl
foreach command {read_liberty set_thread_count} {
    rename $command {}
    rename flow_$command $command
}
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# TIMING VIEWS
# The pads' Liberty is the kit's own, as sign-off's configuration names it.
set liberty_files [list \
    $platform_dir/lib/sg13g2_stdcell_$stdcell_corner.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
foreach master $sram_masters {
    lappend liberty_files $sram_dir/lib/${master}_$sram_corner.lib
}
foreach file $liberty_files {
    if {![file readable $file]} {
        error "Liberty file $file not found"
    }
    read_liberty $file
}
