# A copy of a placed database with every middle-band spare cell and its tie cells moved into the north tier, for the
# floorplan check's spare share line to fail on at a level that sets a floor.
set source [expr {[info exists ::env(CASE_SOURCE)] ? $::env(CASE_SOURCE) : "build/t16/place.odb"}]
set copy [expr {[info exists ::env(CASE_COPY)] ? $::env(CASE_COPY) : "build/ci/place_spares_north.odb"}]

source flow/libraries.tcl
read_db $source
set block [ord::get_db_block]

# The cells land 10 um below the core's top edge, above every macro halo, at their own x.
set core [$block getCoreArea]
set y [expr {[$core yMax] - [ord::microns_to_dbu 10]}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match spare_middle_* [$inst getName]]} continue
    lassign [$inst getLocation] x
    $inst setLocation $x $y
    incr moved
}
if {$moved == 0} { error "no middle-band spare cells in $source" }
puts "middle-band spare cells moved north: $moved"

file mkdir [file dirname $copy]
write_db $copy
