source flow/settings.tcl
source flow/libraries.tcl

read_db build/flow/route.odb
check_placement
check_antennas
report_design_area

write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v
