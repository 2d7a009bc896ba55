# Floorplan and scan check

# Usage: openroad -exit scripts/check_floorplan.tcl, with DATABASE, SETTINGS and optionally CASE set
set database $::env(DATABASE)
set settings $::env(SETTINGS)
source $settings
read_db $database
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    puts "check: applying $::env(CASE)"
    source $::env(CASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Utilization band and geometric tolerances
set utilization_low 50.0
set utilization_high 55.0
set aspect_tolerance 0.1
set channel_low 14.0
set channel_high 16.0
set gap_low 18.0
set gap_high 22.0
set back_to_back_min 14.0
# Backs closer than one site count as abutted, since a macro is not a whole number of sites wide

set passed 0
set failed 0
proc judge {ok item detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $item: $detail"
    } else {
        incr failed
        puts "FAIL $item: $detail"
    }
}

proc um {dbu} {
    return [expr {$dbu / 1000.0}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

# Utilization by the plan's rule
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
judge [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] utilization \
    [format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), band %.0f to %.0f%%" \
        $utilization $cell_area $macro_area $core_area $utilization_low $utilization_high]

# Outline aspect
set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {abs($aspect - $outline_aspect) <= $aspect_tolerance}] aspect \
    [format "%.3f x %.3f um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]

# Macro row
set banks {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] ne $macro_master || ![regexp $bank_index_pattern $name -> index]} {
        judge 0 macros/$name "not a directory bank"
        continue
    }
    dict set banks $index $inst
}
judge [expr {[dict size $banks] == 12}] macros/count "[dict size $banks] banks of $macro_master"

set bottoms {}
foreach index [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set orient [$inst getOrient]
    set on_grid [expr {([$box xMin] - [$core xMin]) % 54 == 0 && [$box yMin] % 48 == 0}]
    judge [expr {$orient eq $expected && [$box yMax] == [$core yMax] && $on_grid}] macros/bank$index \
        [format "%s at (%.3f, %.3f), expected %s flush with the core top, on the site and M4 track grid" \
            $orient [um [$box xMin]] [um [$box yMin]] $expected]
    lappend bottoms [$box yMin]
}
judge [expr {[llength [lsort -unique $bottoms]] == 1}] macros/row "bottoms at [lsort -unique $bottoms] dbu"

# Channels, back-to-back pairs and the centre gap, west to east
set middle [expr {($core_left + $core_right) / 2.0}]
for {set way 0} {$way < 6} {incr way} {
    if {![dict exists $banks [expr {2 * $way}]] || ![dict exists $banks [expr {2 * $way + 1}]]} {
        judge 0 macros/way$way "missing a bank"
        continue
    }
    set bank0 [[dict get $banks [expr {2 * $way}]] getBBox]
    set bank1 [[dict get $banks [expr {2 * $way + 1}]] getBBox]
    set channel [um [expr {[$bank1 xMin] - [$bank0 xMax]}]]
    set west_of_centre [expr {[um [$bank1 xMax]] <= $middle}]
    set side_ok [expr {$way < 3 ? $west_of_centre : ![expr {[um [$bank0 xMin]] < $middle}]}]
    judge [expr {$channel >= $channel_low && $channel <= $channel_high && $side_ok}] macros/way$way \
        [format "channel %.3f um, %s of the centre" $channel [expr {$way < 3 ? "west" : "east"}]]
    if {$way < 5 && [dict exists $banks [expr {2 * $way + 2}]]} {
        set next [[dict get $banks [expr {2 * $way + 2}]] getBBox]
        set space [um [expr {[$next xMin] - [$bank1 xMax]}]]
        if {$way == 2} {
            judge [expr {$space >= $gap_low && $space <= $gap_high}] macros/centre_gap [format "%.3f um" $space]
        } else {
            judge [expr {$space < 0.054 || $space >= $back_to_back_min}] macros/pair$way-[expr {$way + 1}] \
                [format "%.3f um apart" $space]
        }
    }
}

# Keep-outs: no row inside a macro's halo, and a partial blockage in every channel and the gap
set halo_dbu [expr {round($macro_halo * 1000) - 1}]
foreach inst $macros {
    set box [$inst getBBox]
    set intruders 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - $halo_dbu && [$row_box xMin] < [$box xMax] + $halo_dbu &&
            [$row_box yMax] > [$box yMin] - $halo_dbu && [$row_box yMin] < [$box yMax] + $halo_dbu} {
            incr intruders
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set blockage_box [$blockage getBBox]
        if {![$blockage isSoft] && ([$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100) &&
            [$blockage_box xMin] <= [$box xMin] - $halo_dbu && [$blockage_box xMax] >= [$box xMax] + $halo_dbu &&
            [$blockage_box yMin] <= [$box yMin] - $halo_dbu && [$blockage_box yMax] >= [$box yMax]} {
            set covered 1
        }
    }
    judge [expr {$intruders == 0 && $covered}] keepout/[string map {\\ ""} [$inst getName]] \
        "$intruders rows inside the $macro_halo um halo, [expr {$covered ? "" : "no "}]placement blockage over it"
}
set partial 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        incr partial
    }
}
judge [expr {$partial >= 7}] keepout/channels "$partial partial blockages, 6 channels and the centre gap need one each"

# Ports: edge, order and layer
# Groups follow each other in the listed order, and every bus runs in bit order. South and north
# are read west to east, west is read north to south.
proc port_rank {name groups} {
    set rank 0
    foreach group $groups {
        foreach pattern $group {
            if {[string match $pattern $name]} {
                set bit 0
                regexp {\[(\d+)\]$} $name -> bit
                return [list $rank $bit]
            }
        }
        incr rank
    }
    return {}
}
set edges {
    south {rtr_req_* rtr_ack_* rtr_rsp_* rtr_inv_*}
    north {llc_req_* llc_cpl_*}
    west {{cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*} clk_* *_rst_n scan_*}
}
set placed {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        judge 0 pins/$name "not placed"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set edge ""
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box yMax] == [$die yMax]} { set edge north }
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    set expected ""
    dict for {side groups} $edges {
        if {[llength [port_rank $name $groups]] > 0} {
            set expected $side
            break
        }
    }
    set level [[$tech findLayer $layer] getRoutingLevel]
    set layer_ok [expr {$level >= [[$tech findLayer $min_routing_layer] getRoutingLevel] &&
                        $level <= [[$tech findLayer $max_routing_layer] getRoutingLevel]}]
    if {$edge ne $expected || !$layer_ok} {
        judge 0 pins/$name "on the $edge edge on $layer, expected the $expected edge on $min_routing_layer to $max_routing_layer"
        continue
    }
    set centre [expr {$edge eq "west" ? -[$box yCenter] : [$box xCenter]}]
    dict lappend placed $edge [list $centre {*}[port_rank $name [dict get $edges $edge]] $name]
}
dict for {edge pins} $placed {
    set problem ""
    set last_rank -1
    set last_bit {}
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin position rank bit name
        set bus [regsub {\[\d+\]$} $name ""]
        if {$rank < $last_rank} {
            set problem ", $name is out of its group's order"
            break
        }
        if {$bus ne $name && [dict exists $last_bit $bus] && $bit < [dict get $last_bit $bus]} {
            set problem ", $name is out of bit order"
            break
        }
        set last_rank $rank
        dict set last_bit $bus $bit
    }
    judge [expr {$problem eq ""}] pins/$edge "[llength $pins] ports in the team's order$problem"
}

# Scan: every flop is a scan flop
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master_name]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
        lappend plain [string map {\\ ""} [$inst getName]]
    }
}
judge [expr {[llength $plain] == 0 && $scan_flops > 0}] scan/flops \
    "$scan_flops scan flops, [llength $plain] other flops or latches [lrange $plain 0 4]"

# Scan chains: 16 chains from scan_in to scan_out, each in one clock domain
# The check walks the SI pins from each scan input through buffers, so it reads the stitched
# database and not the stitcher's own list.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|CKBUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}
proc fan_in_sources {net depth} {
    set sources {}
    foreach bterm [$net getBTerms] {
        lappend sources [list port [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend sources [list flop $inst]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend sources {*}[fan_in_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $sources
}
# Synchronizer first stages: fed from an asynchronous port or the other domain
proc first_stage {inst} {
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    foreach source [fan_in_sources [[$inst findITerm D] getNet] 3] {
        lassign $source kind object
        if {$kind eq "port" && $object in {core_rst_n cfg_rst_n}} {
            return 1
        }
        if {$kind eq "flop" && [clock_port [[$object findITerm CLK] getNet]] ne $domain} {
            return 1
        }
    }
    return 0
}

set chain_count 16
set chained [dict create]
set chain_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set end ""
    set problem ""
    while {$problem eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after [llength $flops] flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $chained $object]} {
            set problem "[$object getName] is on two chains"
            break
        }
        dict set chained $object $chain
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    lappend chain_lengths [llength $flops]
    if {$problem eq "" && $end ne "scan_out\[$chain\]"} {
        set problem "ends on port $end"
    }
    set domains [lsort -unique [lmap flop $flops {clock_port [[$flop findITerm CLK] getNet]}]]
    set expected [expr {$chain == $chain_count - 1 ? "clk_cfg" : "clk_core"}]
    judge [expr {$problem eq "" && $domains eq $expected}] scan/chain$chain \
        "[llength $flops] flops on [join $domains {, }], expected $expected only[expr {$problem eq "" ? "" : ", $problem"}]"
    if {[llength $flops] > 0} {
        set last [lindex $flops end]
        judge [expr {![first_stage $last]}] scan/end$chain \
            "last flop [string map {\\ ""} [$last getName]] takes no asynchronous port or other domain"
    }
}
judge [expr {[dict size $chained] == $scan_flops}] scan/stitched \
    "[dict size $chained] of $scan_flops scan flops on the $chain_count chains ([join $chain_lengths { }])"

# Routing layers in the settings and, once placed, in the database
judge [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] routing/settings \
    "$min_routing_layer to $max_routing_layer, expected M2 to M7"
set db_min [$block getMinRoutingLayer]
set db_max [$block getMaxRoutingLayer]
if {$db_max > 0} {
    judge [expr {$db_min == [[$tech findLayer M2] getRoutingLevel] && $db_max == [[$tech findLayer M7] getRoutingLevel]}] \
        routing/database "levels $db_min to $db_max, expected M2 to M7"
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
