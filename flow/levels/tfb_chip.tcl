# LEVEL tfb_chip: the base, 12 turn taps and eight SRAMs.

# CORE SIZE
set cell_area_estimate 720000.0     ;# um2, cells after scan, clock tree and repair in the first full pass, rounded up; fixed at RTL freeze

# MACRO TABLE
# Every SRAM by role, tier and orientation, each tier's rows from west to east. flow/macros.tcl places the south tier
# from this order and takes every orientation from here; scripts/check_floorplan.tcl holds the placed database to it.
# R90 puts a turned macro's pin edge on the east side and R270 on the west side. Two neighbours of the south tier
# share a channel unless the western one faces west and the eastern one east: then they stand back to back with
# their halos touching. The delay and map macros share the north tier's east column, stacked.
# History 0 and history 1 face one channel, history 2 faces the second channel from the east edge, across history 1's
# back.
set north_tier {
    coef_a   north R90
    coef_b   north R270
    coef_c   north R90
    delay    north R270
    map      north R270
}
set macro_table [concat $north_tier {
    history0 south R90
    history1 south R270
    history2 south R270
}]
