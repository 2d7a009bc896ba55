# Timing model check

set corner $::env(CORNER)
set lib_file [expr {[info exists ::env(LIB_FILE)] ? $::env(LIB_FILE) : ""}]
set design $::env(DESIGN_TOP)
set work_dir [file dirname $::env(FIGURES)]
set period 10000.0

proc give_up {message} {
    puts "FAIL $::corner: $message"
    puts "liberty check: $::corner, 1 failed"
    exit 1
}

# Apply a bad case
if {[info exists ::env(CASE)]} {
    puts "case: $::env(CASE)"
    source $::env(CASE)
}

# Read the block's own netlist and parasitics, or the model
# In the block's session the same arcs are measured on the hand-off netlist and SPEF, and the
# model's session compares its figures with them.
if {[info exists ::env(NETLIST)]} {
    foreach file [list $::env(NETLIST) $::env(SPEF_FILE)] {
        if {![file exists $file]} {
            give_up "no file $file"
        }
    }
    # The platform's message suppressions use a command that sta lacks
    if {[info commands suppress_message] eq ""} {
        proc suppress_message {args} {}
    }
    source [file dirname [info script]]/libraries.tcl
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF_FILE)
} else {
    if {![file exists $lib_file]} {
        give_up "no model at $lib_file"
    }
    read_liberty $lib_file
    set ports [get_lib_pins -quiet */$design/*]
    if {![llength $ports]} {
        give_up "$lib_file has no cell $design"
    }

    # Wrap the model so that every pin is a port of a top level
    set declarations {}
    set connections {}
    foreach port $ports {
        if {[$port is_bus_bit]} {
            continue
        }
        set name [get_name $port]
        set direction [get_property $port direction]
        if {[$port is_bus]} {
            set width [llength [get_lib_pins */$design/$name\[*\]]]
            lappend declarations "  $direction \[[expr {$width - 1}]:0\] $name;"
        } else {
            lappend declarations "  $direction $name;"
        }
        lappend connections ".$name\($name\)"
    }
    set wrapper $work_dir/model_check_$corner.v
    set channel [open $wrapper w]
    puts $channel "module model_check ([join [lmap connection $connections { regsub {^\.(\w+)\(.*} $connection {\1} }] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  $design u_model ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design model_check
}

# Clock the ports with no delay before the model
# The clocks are propagated, because with ideal clocks OpenSTA takes the model's own tree
# delay off every arc.
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_cfg -period $period [get_ports clk_cfg]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [get_ports {rtr_* llc_*} -filter "direction == input"]
set_input_delay 0 -clock clk_cfg [get_ports cfg_* -filter "direction == input"]
set_output_delay 0 -clock clk_core [get_ports {rtr_* llc_*} -filter "direction == output"]
set_output_delay 0 -clock clk_cfg [get_ports cfg_* -filter "direction == output"]
set_load 5 [all_outputs]
if {[info exists ::env(NETLIST)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Measure a few arcs
set failed 0
set outputs {}
set figures [dict create]

# Find the worst path as its arrival and its slack
proc worst_path {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    return [list $arrival [get_property $end slack]]
}

puts [format "%-6s %-10s %-18s %10s" corner clock pin ps]
foreach {clock pin} {clk_core rtr_rsp_valid clk_core rtr_inv_flit[0] clk_core rtr_req_credit clk_core llc_req_valid clk_cfg cfg_ack} {
    set path [worst_path -to [get_ports $pin] -path_delay max]
    if {$path eq ""} {
        puts "FAIL $corner: no clock-to-output path to $pin"
        incr failed
        continue
    }
    set delay [lindex $path 0]
    puts [format "%-6s %-10s %-18s %10.1f clock to output" $corner $clock $pin $delay]
    lappend outputs $pin $delay
    dict set figures $pin $delay
}
foreach {clock pin} {clk_core rtr_req_valid clk_core rtr_ack_flit[6] clk_core llc_cpl_valid clk_cfg cfg_req} {
    set setup_path [worst_path -from [get_ports $pin] -path_delay max]
    set hold_path [worst_path -from [get_ports $pin] -path_delay min]
    if {$setup_path eq "" || $hold_path eq ""} {
        puts "FAIL $corner: no setup or hold check at $pin"
        incr failed
        continue
    }
    # An input's setup and hold are the slacks' complements, since its input delay is zero.
    # In the model they are its constraint arcs, in the block its path to the first register.
    set setup [expr {$period - [lindex $setup_path 1]}]
    set hold [expr {-[lindex $hold_path 1]}]
    puts [format "%-6s %-10s %-18s %10.1f setup" $corner $clock $pin $setup]
    puts [format "%-6s %-10s %-18s %10.1f hold" $corner $clock $pin $hold]
    dict set figures setup:$pin $setup
    dict set figures hold:$pin $hold
}

# Compare the clock-to-output with the slower corner's
if {[info exists ::env(REFERENCE)]} {
    set channel [open $::env(REFERENCE)]
    set reference [read $channel]
    close $channel
    foreach {pin delay} $outputs {
        set slower [dict get $reference $pin]
        if {$delay < $slower} {
            puts [format "PASS %s: %s clock to output %.1f ps, below %.1f ps" $corner $pin $delay $slower]
        } else {
            puts [format "FAIL %s: %s clock to output %.1f ps, not below %.1f ps" $corner $pin $delay $slower]
            incr failed
        }
    }
}

# Compare every arc with the block's own timing
# The model is written from the same netlist, parasitics and constraints, so an arc may differ
# from the block's by 5 ps or 2 %, whichever is larger.
if {[info exists ::env(BLOCK_FIGURES)]} {
    if {![file exists $::env(BLOCK_FIGURES)]} {
        give_up "no block figures at $::env(BLOCK_FIGURES)"
    }
    set channel [open $::env(BLOCK_FIGURES)]
    set block_figures [read $channel]
    close $channel
    dict for {arc value} $figures {
        if {![dict exists $block_figures $arc]} {
            puts "FAIL $corner: $arc has no block figure"
            incr failed
            continue
        }
        set block_value [dict get $block_figures $arc]
        set tolerance [expr {max(5.0, 0.02 * abs($block_value))}]
        set difference [expr {$value - $block_value}]
        if {abs($difference) <= $tolerance} {
            puts [format "PASS %s: %s %.1f ps, block %.1f ps" $corner $arc $value $block_value]
        } else {
            puts [format "FAIL %s: %s %.1f ps, block %.1f ps, %+.1f ps apart" $corner $arc $value $block_value $difference]
            incr failed
        }
    }
}

set channel [open $::env(FIGURES) w]
puts $channel $figures
close $channel
puts "liberty check: $corner, $failed failed"
exit [expr {$failed > 0}]
