# A copy of a placed database without one group of spare cells, for the floorplan check to fail on.
set source [expr {[info exists ::env(CASE_SOURCE)] ? $::env(CASE_SOURCE) : "build/flow/place.odb"}]
set copy [expr {[info exists ::env(CASE_COPY)] ? $::env(CASE_COPY) : "build/ci/place_without_spares.odb"}]
set group [expr {[info exists ::env(DROP_GROUP)] ? $::env(DROP_GROUP) : "north_centre"}]

source flow/libraries.tcl
read_db $source
set block [ord::get_db_block]

# GROUP
set doomed {}
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match spare_${group}_* [$inst getName]]} continue
    lappend doomed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && $net ni $tie_nets} { lappend tie_nets $net }
    }
}
if {[llength $doomed] == 0} { error "no spare cells in group $group" }
# dont_touch holds a cell and its nets against removal too
foreach net $tie_nets { $net setDoNotTouch 0 }
foreach inst $doomed {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach net $tie_nets { odb::dbNet_destroy $net }
puts "group $group: [llength $doomed] cells and [llength $tie_nets] nets removed"

file mkdir [file dirname $copy]
write_db $copy
