# LEVEL tfb_chip_eco1: the metal-only ECO keeps the base level's floorplan and database.
source flow/levels/tfb_chip.tcl
