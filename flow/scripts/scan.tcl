# Scan replacement

# Swap every plain flop for the scan flop of its strength and Vt
# Both masters have only QN, so D, CLK and QN carry over as they are. SE takes scan_en.
# SI takes the flop's own QN until the chains are stitched, which needs no tie cell
# fanning out across the block.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no scan_en net"
}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> strength vt]} {
        lappend flops [list $inst $strength $vt]
    }
}
foreach flop $flops {
    lassign $flop inst strength vt
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for [[$inst getMaster] getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
}
puts "scan: replaced [llength $flops] flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFF} $master_name]} {
        error "scan: [$inst getName] is still a plain flop ($master_name)"
    }
}
