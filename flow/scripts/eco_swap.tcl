# Threshold swap on the rerouted dir_slice

source $::env(FLOW_SCRIPTS)/settings.tcl

set timing_corners {slow fast}
read_db $::env(FLOW_DIR)/5_3_eco_route.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports_dir $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Time the rerouted wires
foreach corner $timing_corners {
    read_spef -corner $corner $::env(FLOW_DIR)/5_3_eco_route.spef
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc electrical_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set report [open $file]
    set pins {}
    set previous ""
    foreach line [split [read $report] "\n"] {
        if {[string match *(VIOLATED)* $line]} {
            # A long pin name stands on a line of its own above its figures
            if {![regexp {^(\S+)\s} $line -> pin]} {
                set pin [string trim $previous]
            }
            lappend pins $pin
        }
        set previous $line
    }
    close $report
    return $pins
}

set hold_before [sta::worst_slack -min]
set violations [electrical_violations $reports_dir/5_3_eco_swap_before.rpt]
puts [format "eco: rerouted worst setup %.1f ps, hold %.1f ps, %d slew, capacitance or fanout violations" \
    [sta::worst_slack -max] $hold_before [llength $violations]]

# Swap the drivers of the violating nets to SLVT
# The three threshold flavours share their layout, so the swap needs no new routing. A swap
# that costs hold below the stage's target is taken back.
set eco_hold_target 5
set hold_floor [expr {min($hold_before, $eco_hold_target)}]
set drivers [dict create]
foreach pin $violations {
    set split [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for the violating pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
    }
}
set swaps 0
dict for {name inst} $drivers {
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem flavour]} {
        puts "eco: $name is [$master getName], no faster flavour"
        continue
    }
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth]} {
        puts "eco: $name has no SLVT twin"
        continue
    }
    $inst swapMaster $faster
    set hold [sta::worst_slack -min]
    if {$hold < $hold_floor} {
        $inst swapMaster $master
        puts [format "eco: %s kept as %s, SLVT would leave hold at %.1f ps" $name [$master getName] $hold]
        continue
    }
    incr swaps
    puts "eco: $name swapped from [$master getName] to [$faster getName]"
}

# Report the finished stage on the extracted wires
set violations [electrical_violations $reports_dir/5_3_eco_electrical.rpt]
puts [format "eco: %d drivers swapped, worst setup %.1f ps, hold %.1f ps, %d violations left" \
    $swaps [sta::worst_slack -max] [sta::worst_slack -min] [llength $violations]]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports_dir/5_3_eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports_dir/5_3_eco_hold.rpt

write_db $::env(FLOW_DIR)/5_3_eco.odb
