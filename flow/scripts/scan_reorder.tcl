# Scan chain order by clock leaf

source $::env(FLOW_SCRIPTS)/scan_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
find_units [flop_domains $block]

# Follow a scan net through buffers to the SI pins and outputs that it reaches
proc scan_targets {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Order a chain's units by clock net, then by place
# Neighbours on one clock net shift with no skew between them, so the QN to SI links need
# no hold buffers. Clock nets follow each other up the chain's slice.
proc leaf_order {units band} {
    set groups [dict create]
    foreach unit $units {
        set first [lindex $unit 0]
        dict lappend groups [[$first findITerm CLK] getNet] [list {*}[unit_location $unit] $unit]
    }
    set keyed {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach member $members {
            incr x [lindex $member 0]
            incr y [lindex $member 1]
        }
        set count [llength $members]
        lappend keyed [list [expr {$y / $count}] [expr {$x / $count}] $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 $keyed] {
        lappend order {*}[serpentine [lindex $group 2] $band]
    }
    return $order
}

# Walk each chain, then stitch it again in the new order
set band [expr {round(2.16 * $dbu)}]
set chain_count 16
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $head
    set flops {}
    while {1} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            error "scan: chain $chain forks or breaks after [llength $flops] flops"
        }
        lassign [lindex $targets 0] kind object
        if {$kind eq "port"} {
            break
        }
        if {[llength $flops] == 0} {
            set head [[$object findITerm SI] getNet]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    set out_driver ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set out_driver [[$iterm getInst] findITerm A]
        }
    }
    if {$out_driver eq ""} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }

    # Rebuild the units in their stitched order
    set units {}
    set seen [dict create]
    foreach inst $flops {
        if {[dict exists $seen $inst]} {
            continue
        }
        set unit [expr {[dict exists $::unit_of $inst] ? [dict get $::unit_of $inst] : [list $inst]}]
        foreach member $unit {
            dict set seen $member 1
        }
        lappend units $unit
    }
    set order [end_on_plain_flop [leaf_order $units $band]]
    if {[llength $order] != [llength $flops]} {
        error "scan: chain $chain has [llength $flops] flops but [llength $order] after ordering"
    }

    # Stitch in the new order
    set previous $head
    foreach inst $order {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $out_driver disconnect
    $out_driver connect $previous
    puts "scan: chain $chain reordered, [llength $order] flops"
}

# Remove the buffers left without loads
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getBTerms]] == 0 && [llength [$out getITerms]] == 1)} {
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            incr removed
            set again 1
        }
    }
}
puts "scan: removed $removed buffers left without loads"

# Write the chain list
set listing [open $::env(FLOW_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tinstance\tclock"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    while {1} {
        lassign [lindex [scan_targets $net] 0] kind object
        if {$kind ne "flop"} {
            break
        }
        puts $listing "$chain\t$position\t[$object getName]\t[clock_source [[$object findITerm CLK] getNet]]"
        set net [[$object findITerm QN] getNet]
        incr position
    }
}
close $listing
