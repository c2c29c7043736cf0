source flow/settings.tcl
source flow/libraries.tcl

read_db build/flow/pdn.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# CONSTRAINTS
# Placement reads the functional SDC with two kinds of line left out. The resizer's rebuffering inside
# timing-driven placement trips an OpenSTA assertion (findRequireds) on the forwarded dac_clk, a generated clock on
# an output port, so the dac_clk clock and the lines that refer to it go. The case analysis on test_mode and scan_en
# goes too, so that the scan enable and reset bypass nets are buffered like any other. The timing stage reads the
# whole file.
set source [open constraints/func.sdc]
set placement_sdc [open build/flow/place.sdc w]
foreach line [split [read $source] \n] {
    if {[regexp {^(create_generated_clock|set_output_delay|set_multicycle_path) .*dac_clk} $line]} continue
    if {[regexp {^set_case_analysis} $line]} continue
    puts $placement_sdc $line
}
close $source
close $placement_sdc
read_sdc build/flow/place.sdc

# GLOBAL PLACEMENT
# A timing-driven run on the unbuffered netlist stops in the resizer's rebuffering of the 2,000-load reset nets
# (RSZ-2008). A wirelength-driven pass comes first so that repair_design can buffer those nets, and the timing-driven
# pass then starts again from the buffered netlist. Its timing iterations wait until the cells have spread, because
# at an overflow of 0.6 the same rebuffering fails again.
global_placement -density $place_density
estimate_parasitics -placement
repair_design

foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}
global_placement -timing_driven -timing_driven_net_reweight_overflow {30 20} -density $place_density

# ELECTRICAL AND TIMING REPAIR
# The datapath's stage counters fan out to multipliers beside SRAM strips up to a millimetre apart, and placement adds
# about 2.4 ns to those paths. Setup repair rebuffers and resizes them before legalization. Hold waits for the tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100

# LEGALIZATION
detailed_placement
check_placement

write_db build/flow/place.odb
