# PARASITICS BY CORNER
# Sign-off extracts the routed wires once and scales every capacitance by its corner: its SPEF files carry a C_UNIT
# of 1.12 pF at the slow corner and 0.88 pF at the fast one (1 at typical); resistance is not scaled. Up to run 16
# the flow estimated and extracted every corner at 1, so that its slow-corner slack, slew and load read better than
# sign-off's (run 15: the ECO's own extraction read the core's paths as met, sign-off -0.147 ns; a sg13g2_nor3_1 into
# 126 fF read 2.49 ns of slew in the flow and 2.77 ns at sign-off, against 2.51 ns). Every stage now estimates with
# the same scales, and extract.tcl writes a SPEF for each corner with sign-off's C_UNIT.
#
# The per-layer values are the platform's correlated estimates (platforms/ihp-sg13g2/setRC.tcl of the flow); the
# cut resistances are sign-off's extraction values (20 ohm on Via1 to Via4, 4 ohm on TopVia1, 2.2 ohm on TopVia2),
# which extract.tcl also sets. A session with one corner (the slow libraries only) takes the slow scale.
set rc_capacitance_scale {slow 1.12 fast 0.88}

proc set_corner_rc {} {
    # layer {resistance kohm/um, capacitance pF/um}
    set layers {
        Metal1 {8.54576E-03 1e-10}
        Metal2 {2.53519E-03 1.69121E-04}
        Metal3 {1.54329E-03 1.82832E-04}
        Metal4 {6.31424E-04 1.66454E-04}
        Metal5 {6.84051E-04 8.57431E-05}
    }
    set signal_wire {2.07259E-03 1.73072E-04}
    set clock_wire {2.48603E-03 1.44812E-04}
    set vias {Via1 2.0E-2 Via2 2.0E-2 Via3 2.0E-2 Via4 2.0E-2 TopVia1 4.0E-3 TopVia2 2.2E-3}
    set corners [sta::scenes]
    foreach corner $corners {
        set scale [expr {[dict exists $::rc_capacitance_scale $corner] ? [dict get $::rc_capacitance_scale $corner]
                         : [dict get $::rc_capacitance_scale slow]}]
        dict for {layer rc} $layers {
            lassign $rc r c
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
        }
        lassign $signal_wire r c
        set_wire_rc -corner $corner -signal -resistance $r -capacitance [expr {$c * $scale}]
        lassign $clock_wire r c
        set_wire_rc -corner $corner -clock -resistance $r -capacitance [expr {$c * $scale}]
        dict for {via r} $vias {
            set_layer_rc -corner $corner -via $via -resistance $r
        }
        puts "RC corner $corner: capacitance x$scale"
    }
}
set_corner_rc

# A SPEF from extract.tcl is read into each corner through a copy whose C_UNIT is that corner's scale.
proc read_corner_spef {spef} {
    foreach corner [sta::scenes] {
        set scale [expr {[dict exists $::rc_capacitance_scale $corner] ? [dict get $::rc_capacitance_scale $corner]
                         : [dict get $::rc_capacitance_scale slow]}]
        set scaled [file rootname $spef].$corner.spef
        set in [open $spef]
        set out [open $scaled w]
        set replaced 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
                puts $out "*C_UNIT $scale PF"
                set replaced 1
                break
            }
            puts $out $line
            if {[string match {\*NAME_MAP*} $line]} break
        }
        fcopy $in $out
        close $in
        close $out
        if {!$replaced} { error "read_corner_spef: no '*C_UNIT 1 PF' line in the header of $spef" }
        read_spef -corner $corner $scaled
        file delete $scaled
    }
}
