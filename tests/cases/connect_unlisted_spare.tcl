# A copy of an ECO database with one more spare joined to the logic than the ECO lists, for the floorplan check to
# fail on.
set source [expr {[info exists ::env(JOIN_SOURCE)] ? $::env(JOIN_SOURCE) : "build/eco1/final.odb"}]
set copy [expr {[info exists ::env(JOIN_COPY)] ? $::env(JOIN_COPY) : "build/checks/eco1_unlisted_spare.odb"}]
set spare [expr {[info exists ::env(JOIN_SPARE)] ? $::env(JOIN_SPARE) : "spare_north_west_inverter0"}]

source flow/libraries.tcl
read_db $source
set block [ord::get_db_block]

set inst [$block findInst $spare]
if {$inst eq "NULL"} { error "no spare $spare" }
set iterm [$inst findITerm A]
set tie_net [$iterm getNet]
set target [$block findNet u_core/core_rst_n]
if {$target eq "NULL"} { error "no net u_core/core_rst_n" }

# dont_touch holds the cell and its tie net against the change
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$iterm disconnect
$iterm connect $target
puts "$spare/A moved from [$tie_net getName] to [$target getName]"

file mkdir [file dirname $copy]
write_db $copy
