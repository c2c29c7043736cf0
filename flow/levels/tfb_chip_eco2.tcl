# LEVEL tfb_chip_eco2: the second metal-only ECO keeps the base level's floorplan.
source flow/levels/tfb_chip.tcl
