# A copy of a database with one SRAM turned to face the other way in its own box, for the floorplan check's macro
# table line to fail on.
set source [expr {[info exists ::env(CASE_SOURCE)] ? $::env(CASE_SOURCE) : "build/flow/place.odb"}]
set copy [expr {[info exists ::env(CASE_COPY)] ? $::env(CASE_COPY) : "build/ci/place_turned_sram.odb"}]
set pattern [expr {[info exists ::env(TURN_SRAM)] ? $::env(TURN_SRAM) : "*g_history*1*u_macro"}]

source flow/libraries.tcl
read_db $source
set block [ord::get_db_block]

set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        lappend found $inst
    }
}
if {[llength $found] != 1} { error "[llength $found] SRAMs match $pattern, one expected" }
set inst [lindex $found 0]

# R90 and R270 give the same box, so the macro keeps its place and only its pin edge moves.
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set before [$inst getOrient]
set after [dict get {R90 R270 R270 R90 MXR90 MYR90 MYR90 MXR90} $before]
$inst setPlacementStatus PLACED
$inst setOrient $after
$inst setLocation $x $y
$inst setPlacementStatus FIRM
puts "[$inst getName] turned from $before to $after at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um"

file mkdir [file dirname $copy]
write_db $copy
