# A copy of a database with one SRAM's clock pin cut from its net, for the clock check's SRAM count to fail on.
set source [expr {[info exists ::env(UNCLOCK_SOURCE)] ? $::env(UNCLOCK_SOURCE) : "build/flow/final.odb"}]
set copy [expr {[info exists ::env(UNCLOCK_COPY)] ? $::env(UNCLOCK_COPY) : "build/checks/unclocked_sram.odb"}]
set pattern [expr {[info exists ::env(UNCLOCK_SRAM)] ? $::env(UNCLOCK_SRAM) : "*u_coef_b/u_macro"}]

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

set iterm [$inst findITerm A_CLK]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName] has no connected A_CLK" }
puts "[$inst getName]/A_CLK cut from [[$iterm getNet] getName]"
$iterm disconnect

file mkdir [file dirname $copy]
write_db $copy
