# Clock tree check

# Usage: openroad -exit scripts/check_clock_tree.tcl, with DATABASE, SDC_FILE, REPORT and the
# variables of flow/scripts/load.tcl set, and SPEF set to a file or left empty
# Bounds in ps. An empty insertion bound leaves the insertion delay unbounded.
set bounds {
    clk_core {skew 60 insertion 400}
    clk_cfg {skew 60 insertion {}}
}

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "check-clock-tree: FAIL $text"
}

set database $::env(DATABASE)
set spef $::env(SPEF)
set report $::env(REPORT)
foreach file [list $database $::env(SDC_FILE)] {
    if {![file readable $file]} {
        puts "check-clock-tree: FAIL no file $file"
        puts "check-clock-tree: FAIL"
        exit 1
    }
}

# Load the database and the slow corner, or the corner that CORNER names (SS, TT or FF)
puts "check-clock-tree: reading $database"
read_db $database
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
if {$corner eq "SS"} {
    source $::env(FLOW_SCRIPTS)/load.tcl
} elseif {$corner in {TT FF}} {
    set platform_dir $::env(PLATFORM_DIR)
    set libs [lsort [glob -nocomplain $::env(LIB_DIR)/asap7sc7p5t_*_${corner}_nldm_2*.lib]]
    # Skip the later fast SIMPLE release, as the flow's loader does
    set libs [lsearch -all -inline -not $libs *_250407.lib]
    if {![llength $libs]} {
        puts "check-clock-tree: FAIL no $corner Liberty in $::env(LIB_DIR)"
        puts "check-clock-tree: FAIL"
        exit 1
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_liberty $::env(VIEWS_DIR)/fakeregfile_128x64.lib
} else {
    puts "check-clock-tree: FAIL unknown corner $corner (SS, TT or FF)"
    puts "check-clock-tree: FAIL"
    exit 1
}
puts "check-clock-tree: corner $corner"
set block [ord::get_db_block]

# Read the constraints with the tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "check-clock-tree: FAIL no file $spef"
        puts "check-clock-tree: FAIL"
        exit 1
    }
    puts "check-clock-tree: reading $spef"
    read_spef $spef
} else {
    puts "check-clock-tree: note: no SPEF, so the wires are estimated from the placement with the platform's RC"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Walk the clock network from a port in the database
# Buffers and inverters are the tree, clock gates are followed through GCLK, and any other
# load is a sink.
proc walk_tree {port} {
    set buffers 0
    set gates 0
    set sinks 0
    set others {}
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list 0 0 0 {} 0]
    }
    set root_loads [llength [[$bterm getNet] getITerms]]
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                incr buffers
            } elseif {[regexp {^ICG} $master]} {
                incr gates
            } else {
                incr sinks
                if {![regexp {^SDFH} $master] && ![[$inst getMaster] isBlock]} {
                    dict incr others $master
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $buffers $gates $sinks $others $root_loads]
}

# Take the sink pins of a clock
# Register clock pins, or with macros set, every clock pin of a macro that the clock reaches.
proc sink_pins {clock macros} {
    set pins [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set is_macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
        if {$is_macro && $macros} {
            foreach macro_pin [get_pins -of_objects $cell] {
                if {[sta::is_clock $macro_pin] && [get_property $macro_pin direction] eq "input"} {
                    dict set pins [get_full_name $macro_pin] $macro_pin
                }
            }
        } elseif {!$is_macro && !$macros} {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return [dict values $pins]
}

# Measure each clock
# A sink's arrival is the rising edge midway between its early and late arrival, so the
# 5% derates of the constraints cancel.
set figures [dict create]
dict for {clock bound} $bounds {
    puts "check-clock-tree: measuring $clock"
    lassign [walk_tree $clock] buffers gates sinks others root_loads
    puts "check-clock-tree: $clock network: $buffers buffers and inverters, $gates clock gates, $sinks sinks,\
        port net load count $root_loads"
    dict for {master count} $others {
        problem "$clock reaches $count pins of $master, which is neither a scan flop nor a macro"
    }
    if {$buffers == 0} {
        problem "$clock has no clock tree: no buffer on its network, and its port drives $root_loads pins directly"
    }

    set arrivals {}
    foreach pin [sink_pins $clock 0] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            problem "$clock has no arrival at [get_full_name $pin]"
            continue
        }
        lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
    if {![llength $arrivals]} {
        problem "$clock reaches no sink"
        continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] minimum first_pin
    lassign [lindex $arrivals end] maximum last_pin
    set sum 0.0
    foreach item $arrivals {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set spread [expr {$maximum - $minimum}]
    puts [format "check-clock-tree: %s insertion delay over %d register sinks: min %.1f ps, mean %.1f ps, max %.1f ps" \
        $clock [llength $arrivals] $minimum $mean $maximum]
    puts "check-clock-tree: $clock earliest sink $first_pin, latest $last_pin"
    puts [format "check-clock-tree: %s skew over all register sinks (max - min): %.1f ps" $clock $spread]
    dict set figures $clock [dict create maximum $maximum spread $spread]

    # Report the macro clock pins against the register mean
    # The flow clocks the macros ahead of the registers on purpose, so they are reported and not held.
    foreach pin [sink_pins $clock 1] {
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        puts [format "check-clock-tree: %s macro pin %s at %.1f ps, %+.1f ps from the register mean" \
            $clock [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
    }
}

# Report the skew of OpenSTA
# Its figure is printed but not held to the bound, because it counts the setup uncertainty and
# takes the clock pins of the clock gates, which sit above the leaves, as capture points. The
# -clocks option of report_clock_skew fails in this OpenSTA, so every clock is reported and the
# sections are split by name.
report_clock_skew -digits 1 > $report
set file [open $report]
set clock ""
while {[gets $file line] >= 0} {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
        set uncertainty 0.0
    } elseif {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value]} {
        set uncertainty $value
    } elseif {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value] && $clock ne ""} {
        set tree_skew [expr {$value - $uncertainty}]
        puts [format "check-clock-tree: %s OpenSTA setup skew %.1f ps, %.1f ps without the %.1f ps uncertainty" \
            $clock $value $tree_skew $uncertainty]
        if {[dict exists $figures $clock]} {
            dict set figures $clock opensta $tree_skew
        }
    }
}
close $file

# Judge the figures
dict for {clock bound} $bounds {
    if {![dict exists $figures $clock]} {
        continue
    }
    set figure [dict get $figures $clock]
    set skew_bound [dict get $bound skew]
    if {[dict get $figure spread] > $skew_bound} {
        problem [format "%s skew over all register sinks %.1f ps is above %s ps" $clock [dict get $figure spread] $skew_bound]
    }
    if {![dict exists $figure opensta]} {
        problem "$clock has no section in the OpenSTA skew report $report"
    }
    set insertion_bound [dict get $bound insertion]
    if {$insertion_bound ne "" && [dict get $figure maximum] > $insertion_bound} {
        problem [format "%s insertion delay %.1f ps is above %s ps" $clock [dict get $figure maximum] $insertion_bound]
    }
}
if {[llength $problems]} {
    puts "check-clock-tree: FAIL, [llength $problems] problems"
    exit 1
}
puts "check-clock-tree: PASS, [join [lmap {clock figure} $figures {
    format "%s skew %.1f ps, insertion %.1f ps" $clock [dict get $figure spread] [dict get $figure maximum]
}] {; }]"
