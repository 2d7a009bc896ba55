# SLVT share check

# Usage: openroad -exit scripts/check_slvt.tcl, with DATABASE and NETLIST set, and optionally CASE
# Counted cells are the standard cells, tie cells included. Macros, taps, fillers and decaps are
# left out, because they carry no logic and the fill grows with the outline.
set slvt_limit 35.0
set physical_only {TAPCELL_* FILLER* DECAP*}
set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT \
    ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

set shares {}
set problems {}

proc threshold {master_name} {
    if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

proc is_physical_only {master_name} {
    foreach pattern $::physical_only {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

# Print the counts and keep the share
proc report {source counts left_out} {
    set total 0
    dict for {vt count} $counts {
        incr total $count
    }
    if {$total == 0} {
        lappend ::problems "$source has no standard cells"
        return
    }
    set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
    set share [expr {100.0 * $slvt / $total}]
    set split [lmap vt {L R SL SRAM} {
        expr {[dict exists $counts $vt] ? "$vt [dict get $counts $vt]" : [continue]}
    }]
    puts [format "check-slvt: %s: %d cells (%s), %d left out (%s)" $source $total [join $split ", "] \
        [lindex $left_out 0] [lindex $left_out 1]]
    puts [format "check-slvt: %s: SLVT share %.1f%%, limit %.0f%%" $source $share $::slvt_limit]
    lappend ::shares [list $source $share]
}

# Count the database
set database $::env(DATABASE)
if {![file readable $database]} {
    lappend problems "no database $database"
} else {
    puts "check-slvt: reading $database"
    read_db $database
    if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
        puts "check-slvt: applying $::env(CASE)"
        source $::env(CASE)
    }
    set counts {}
    set macros 0
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            incr macros
        } elseif {[$master getType] in $physical_types || [is_physical_only $name]} {
            incr physical
        } elseif {[set vt [threshold $name]] eq ""} {
            lappend problems "database cell [$inst getName] has master $name of no known threshold"
        } else {
            dict incr counts $vt
        }
    }
    report "database [file tail $database]" $counts [list [expr {$macros + $physical}] \
        "$macros macros, $physical taps, fillers and decaps"]
}

# Count the synthesized netlist
# Each instance line of the flat netlist opens with its cell and instance names.
set netlist $::env(NETLIST)
if {![file readable $netlist]} {
    lappend problems "no netlist $netlist"
} else {
    puts "check-slvt: reading $netlist"
    set file [open $netlist]
    set counts {}
    set macros 0
    set physical 0
    set modules 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*module\s} $line]} {
            incr modules
            continue
        }
        if {![regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]} {
            continue
        }
        if {$cell in {module input output inout wire reg assign}} {
            continue
        }
        if {$cell eq "fakeregfile_128x64"} {
            incr macros
        } elseif {[is_physical_only $cell]} {
            incr physical
        } elseif {[set vt [threshold $cell]] eq ""} {
            lappend problems "netlist instance $instance has cell $cell of no known threshold"
        } else {
            dict incr counts $vt
        }
    }
    close $file
    if {$modules != 1} {
        lappend problems "netlist $netlist has $modules modules, and only a flat netlist is counted"
    } else {
        report "netlist [file tail $netlist]" $counts [list [expr {$macros + $physical}] \
            "$macros macros, $physical taps, fillers and decaps"]
    }
}

# Judge both
foreach entry $shares {
    lassign $entry source share
    if {$share > $slvt_limit} {
        lappend problems [format "%s: SLVT share %.1f%% is above %.0f%%" $source $share $slvt_limit]
    }
}
if {[llength $shares] != 2} {
    lappend problems "[llength $shares] of 2 sources counted"
}
foreach problem [lsort -unique $problems] {
    puts "check-slvt: FAIL $problem"
}
if {[llength $problems]} {
    puts "check-slvt: FAIL"
    exit 1
}
puts [format "check-slvt: PASS, SLVT %s, limit %.0f%%" \
    [join [lmap entry $shares {format "%.1f%% in %s" [lindex $entry 1] [lindex [lindex $entry 0] end]}] " and "] \
    $slvt_limit]
