# LEVEL tfb_chip_t16: the derivative, 16 turn taps and nine SRAMs, on the base's pad ring, die height and rules.

# CORE SIZE
# The first placement stood on the base's 720,000 um2 scaled by synthesis (776,000 um2). Its 788,041 um2 of cells
# after scan, clock tree and hold repair, rounded up, fix the derivative's outline (scripts/derive_outline.tcl).
set cell_area_estimate 790000.0     ;# um2

# MACRO TABLE
# As the base level's table (flow/levels/tfb_chip.tcl says how it is read). The south tier holds two mirrored pairs:
# history 0 at the west edge faces history 1 across the first channel, history 2 faces history 3 at the east edge
# across the second, and history 1 and history 2 stand back to back in the middle.
set macro_table {
    coef_a   north R90
    coef_b   north R270
    coef_c   north R90
    delay    north R270
    map      north R270
    history0 south R90
    history1 south R270
    history2 south R90
    history3 south R270
}
