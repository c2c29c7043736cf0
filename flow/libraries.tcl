set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}

# PHYSICAL VIEWS
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}

# TIMING VIEWS
# Stages that repair hold load the fast corner beside the slow one. The kit's SRAM views are characterized at -55 C
# for the fast corner, the cells and pads at -40 C.
if {[info exists timing_corners] && "fast" in $timing_corners} {
    define_corners slow fast
    set corner_libraries {
        slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
        fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
    }
    dict for {corner names} $corner_libraries {
        lassign $names cells pads sram_corner
        read_liberty -corner $corner $platform_dir/lib/$cells.lib
        read_liberty -corner $corner $platform_dir/lib/$pads.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $sram_dir/lib/${master}_$sram_corner.lib
        }
    }
} else {
    read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
    }
}
