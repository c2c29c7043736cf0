# THREADS
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]   ;# experiments in other folders may use fewer

# FOLDER
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

# PAD RING
set pad_pitch 80.0                  ;# sg13g2 I/O cell width
set pad_depth 180.0
set corner_size 180.0
set bond_allowance 140.0            ;# bond pad and seal ring at each die edge
set bond_pad_size 70.0
set ring_gap 50.0                   ;# pad ring to core edge, room for the core supply ring
set supply_filler_width 2.0        ;# sg13g2_Filler400
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400}   ;# even widths, so every even gap fills

# Pad junctions that break the kit's rules when abutted, as {first second} in the specification's pad order. Each
# gets a supply filler between the two cells. The kit's DRC of this ring, as placed, found none.
set filler_junctions {}

# NETLIST
set remove_abc_buffers 1
set tie_ports {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI}

# CORE SIZE
set target_utilization 0.52
set utilization_tolerance 0.03

# MACROS
set macro_halo 20.0
set min_channel 150.0
set edge_gap 40.0                   ;# between the core's side edges and the outer macro columns, for pad signals
set stack_gap 40.0                  ;# between the delay and map macros in their common column

# POWER GRID
set ring_width 10.0
# Spacing between the VDD and VSS rings, for the TopMetal2 sides (north and south) and the TopMetal1 sides (west and
# east). The kit's recommended rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a parallel run of
# more than 50 um, which the 10 um rings are along the whole core. TopMetal1 has no such rule (TM1.b is 1.64 um).
set ring_spacing {5.0 4.0}
set ring_offset 4.0
set rail_width 0.44
# Metal5 straps sit midway between two rails. A wider strap, or one over a rail, blocks the rail's via stack to
# TopMetal1. The offset of 4.5 rows and the spacing of 9 rows put each net's strap between rails of its own pair.
set metal5_strap {-width 1.0 -pitch 75.6 -offset 17.01 -spacing 33.02}
set topmetal1_strap {-width 2.2 -pitch 75.6 -offset 13.6}
set topmetal2_strap {-width 2.2 -pitch 75.6 -offset 13.6}
# A turned SRAM carries its VDD and VSS bars 2.81 um wide, VSS at 9.88 um and VDD at 15.5 um from its lower edge and
# every 11.24 um above, in both turned orientations. The Metal5 straps cover every third pair of bars (the offset is the
# first VSS strap's centre). The TopMetal1 straps cross them every 30 um for each net.
set sram_bar_strap {-width 2.81 -pitch 33.72 -offset 11.285 -spacing 2.81}
set sram_strap {-width 2.2 -pitch 30.0 -offset 2.6 -spacing 12.8}

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
# FastRoute had not removed the overflow under the north tier after 50 extra rounds (25 minutes) on the database with
# the new SRAM grid, while CUGR routes it in seconds with a total overflow of about 750 on Metal4 (runs record 08).
set global_route_args {-use_cugr -allow_congestion}

# PLACEMENT
set place_density 0.60

# TIMING
set report_paths 20

# LEVEL
# The core's cell area and the macro table differ by level and stand in a file of each level's own, which every stage
# and the floorplan check read alike. LEVEL names the level; the base level is the default.
set level [expr {[info exists ::env(LEVEL)] && $::env(LEVEL) ne "" ? $::env(LEVEL) : "tfb_chip"}]
if {![file exists flow/levels/$level.tcl]} {
    error "no level file flow/levels/$level.tcl"
}
source flow/levels/$level.tcl
