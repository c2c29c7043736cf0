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
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

