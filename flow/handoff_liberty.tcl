source flow/handoff_corner.tcl

read_db $::env(DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name tfb_chip_$corner_name -cell_name tfb_chip $::env(OUT)
puts "timing model $corner_name written"
