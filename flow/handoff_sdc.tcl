source flow/handoff_corner.tcl

read_db $::env(DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(OUT)
puts "constraints of $::env(SDC) written with propagated clocks"
