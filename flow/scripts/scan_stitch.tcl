# Scan chain stitching

source $::env(FLOW_SCRIPTS)/scan_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the domains and synchronizers
set flop_domain [flop_domains $block]
set domain_flops [dict create]
dict for {inst domain} $flop_domain {
    dict lappend domain_flops $domain $inst
}
foreach domain [dict keys $domain_flops] {
    if {$domain ni {clk_core clk_cfg}} {
        error "scan: flops on unexpected clock $domain"
    }
    puts "scan: [llength [dict get $domain_flops $domain]] flops on $domain"
}
find_units $flop_domain

# Build the units of each domain
set domain_units [dict create]
dict for {domain flops} $domain_flops {
    set seen [dict create]
    set list {}
    foreach inst $flops {
        if {[dict exists $seen $inst]} {
            continue
        }
        if {[dict exists $::unit_of $inst]} {
            set members [dict get $::unit_of $inst]
        } else {
            set members [list $inst]
        }
        foreach member $members {
            dict set seen $member 1
        }
        lappend list [list {*}[unit_location $members] $members]
    }
    dict set domain_units $domain $list
}

# Split the core domain into vertical slices of equal flop count
set band [expr {round(2.16 * $dbu)}]
set core_chains 15
set core_units [lsort -integer -index 0 [dict get $domain_units clk_core]]
set core_total [llength [dict get $domain_flops clk_core]]
set chains {}
set slice {}
set count 0
set chain_index 0
foreach unit $core_units {
    lappend slice $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($chain_index + 1) * $core_total / double($core_chains) && $chain_index < $core_chains - 1} {
        lappend chains [serpentine $slice $band]
        set slice {}
        incr chain_index
    }
}
lappend chains [serpentine $slice $band]
if {[llength $chains] != $core_chains} {
    error "scan: [llength $chains] core chains, expected $core_chains"
}
lappend chains [serpentine [dict get $domain_units clk_cfg] $band]

# Cut the scan outputs from the tie cell that the RTL leaves on them
set tie_net [[$block findBTerm {scan_out[0]}] getNet]
foreach bterm [$tie_net getBTerms] {
    $bterm disconnect
}
foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
        error "scan: scan_out is driven by [$inst getName], not a tie cell"
    }
    odb::dbInst_destroy $inst
}
odb::dbNet_destroy $tie_net

# End every chain on a plain flop
set chains [lmap chain $chains {end_on_plain_flop $chain}]

# Stitch every chain
set listing [open $::env(FLOW_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock"
set chain_index 0
foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$chain_index\]"] getNet]
    set position 0
    foreach inst $chain {
        set scan_in_pin [$inst findITerm SI]
        $scan_in_pin disconnect
        $scan_in_pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $listing "$chain_index\t$position\t[$inst getName]\t[dict get $flop_domain $inst]"
        incr position
    }
    [$block findBTerm "scan_out\[$chain_index\]"] connect $previous
    puts "scan: chain $chain_index, [llength $chain] flops, [dict get $flop_domain [lindex $chain 0]]"
    incr chain_index
}
close $listing
