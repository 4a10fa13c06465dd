# Scan flops
# Every DFFHQNx* becomes the SDFHx* of the same drive and name. Until the
# chains are stitched, SI shares the flop's D net, so the flop does the same
# whatever scan_en is.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no $scan_name in the library"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets D]
    [$scan findITerm VDD] connect $power
    [$scan findITerm VSS] connect $ground
}
puts "scan_swap: [llength $flops] flops now scan flops"
