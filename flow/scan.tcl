source flow/settings.tcl
source flow/libraries.tcl

read_db $::flow_dir/macros.odb
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# SCAN CELLS
# Every flop becomes its scan twin now, before the power grid, which scan_replace can't work under on IHP.
scan_replace

# SCAN ENABLE AND DATA
# Each scan enable joins the net behind the scan_en pad. Until the chains are stitched after placement, each scan
# input takes its own flop's output, which keeps it driven and gives the stitching a local start.
set scan_en_net {}
foreach iterm [[$block findNet scan_en] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
        set scan_en_net [[$pad findITerm p2c] getNet]
    }
}
set replaced 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    if {$enable eq "NULL" || $data eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_en_net
    }
    if {[$data getNet] eq "NULL"} {
        $data connect [[$inst findITerm Q] getNet]
    }
    incr replaced
}
puts "scan flops: $replaced, enable on [$scan_en_net getName]"

write_db $::flow_dir/scan.odb
