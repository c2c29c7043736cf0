set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/eco1/final.odb"}]
set picture [expr {[info exists ::env(ECO_PNG)] ? $::env(ECO_PNG) : "doc/eco1.png"}]
set nets_file [file join [file dirname $database] reports eco_nets.txt]
read_db $database
set block [ord::get_db_block]

# VIEW
# Only the macros, the pad ring, the spare groups and the nets that the ECO touched are shown.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Pads/*" visible true

# SPARES AND ECO NETS
# Free spares are highlighted in one colour, the used ones and the ECO's nets in another.
set nets [lsearch -all -inline -not [split [read [open $nets_file]] \n] {}]
if {![llength $nets]} { error "no ECO nets in $nets_file" }
set used {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in $database" }
    if {[string match spare_*_tie_* $name]} continue
    gui::highlight_net $name 3
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} { lappend used [[$iterm getInst] getName] }
    }
}
set used [lsort -unique $used]
foreach inst [$block getInsts] {
    if {![regexp {^spare_} [$inst getName]]} continue
    gui::highlight_inst [$inst getName] [expr {[$inst getName] in $used ? 3 : 1}]
}
puts "ECO nets shown: [llength $nets], used spares: [llength $used]"

# The area around the ECO's nets, 150 um wider on each side.
set x0 1e9
set y0 1e9
set x1 0
set y1 0
foreach name $nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set margin 150
set area [list [expr {[ord::dbu_to_microns $x0] - $margin}] [expr {[ord::dbu_to_microns $y0] - $margin}] \
               [expr {[ord::dbu_to_microns $x1] + $margin}] [expr {[ord::dbu_to_microns $y1] + $margin}]]
save_image -area $area -width 600 $picture
puts "written $picture, area $area um"
