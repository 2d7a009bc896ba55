# Scan chain procedures

# Find the clock port behind a clock pin, through clock gates and clock buffers
proc clock_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no source"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan: clock net [$net getName] is driven by [$inst getName], not a clock gate or buffer"
        }
    }
}

# Find the ports and flops in a data pin's fan-in, a few gates deep
proc data_sources {net depth} {
    set sources {}
    foreach bterm [$net getBTerms] {
        lappend sources [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend sources [list flop $inst]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend sources {*}[data_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $sources
}

# Find the single flop that a flop's output feeds, through single-load gates
proc only_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set load [lindex $loads 0]
        set load_inst [$load getInst]
        if {[string match SDFH* [[$load_inst getMaster] getName]]} {
            if {[[$load getMTerm] getName] eq "D"} {
                return $load_inst
            }
            return ""
        }
        set outputs [lmap iterm [$load_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1} {
            return ""
        }
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

# Sort the scan flops by clock domain
proc flop_domains {block} {
    set flop_domain [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flop_domain $inst [clock_source [[$inst findITerm CLK] getNet]]
        }
    }
    return $flop_domain
}

# Group each synchronizer into one unit
# A first stage takes an asynchronous port or a flop of the other domain. Its stages stay
# together in shift order, so that no chain ends on a first stage and each stage but the last
# feeds only the next one. Flops fed from the other domain or a raw reset are marked foreign.
proc find_units {flop_domain} {
    set async_ports {core_rst_n cfg_rst_n}
    set ::unit_of [dict create]
    set ::foreign [dict create]
    foreach inst [dict keys $flop_domain] {
        set first 0
        foreach source [data_sources [[$inst findITerm D] getNet] 3] {
            lassign $source kind name
            if {$kind eq "port" && $name in $async_ports} {
                set first 1
            } elseif {$kind eq "flop" && [dict get $flop_domain $name] ne [dict get $flop_domain $inst]} {
                set first 1
            }
        }
        if {$first} {
            dict set ::foreign $inst 1
        }
        if {!$first || [only_successor $inst] eq ""} {
            continue
        }
        set members [list $inst]
        set stage $inst
        while {[set next [only_successor $stage]] ne ""} {
            if {[dict get $flop_domain $next] ne [dict get $flop_domain $inst] || [dict exists $::unit_of $next]} {
                break
            }
            lappend members $next
            set stage $next
        }
        foreach member $members {
            dict set ::unit_of $member $members
        }
        puts "scan: synchronizer [join [lmap member $members {$member getName}] { -> }]"
    }
}

# Place a unit at its first flop
proc unit_location {members} {
    set box [[lindex $members 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Order units in a serpentine over bands of rows
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y members
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $members]
    }
    set order {}
    foreach unit [lsort -command {apply {{a b} {
        set row [expr {[lindex $a 0] - [lindex $b 0]}]
        if {$row != 0} { return $row }
        return [expr {[lindex $a 1] - [lindex $b 1]}]
    }}} $keyed] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

# Move the last plain flop of a chain to its end
# The crossing check takes a chain that ends on a flop fed from the other domain or a raw
# reset for a synchronizer's stage that feeds a port.
proc end_on_plain_flop {chain} {
    set index [expr {[llength $chain] - 1}]
    while {[dict exists $::foreign [lindex $chain $index]] || [dict exists $::unit_of [lindex $chain $index]]} {
        incr index -1
    }
    set last [lindex $chain $index]
    return [list {*}[lreplace $chain $index $index] $last]
}
