# Timing model check

set corner $::env(CORNER)
set lib_file $::env(LIB_FILE)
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

# Read the model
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

# Measure a few arcs
set failed 0
set figures {}

# Find the worst path as its arrival and its required time
proc worst_path {args} {
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set slack [get_property $end slack]
    if {[lsearch $args max] >= 0} {
        return [list $arrival [expr {$arrival + $slack}]]
    }
    return [list $arrival [expr {$arrival - $slack}]]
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
    lappend figures $pin $delay
}
foreach {clock pin} {clk_core rtr_req_valid clk_core rtr_ack_flit[6] clk_core llc_cpl_valid clk_cfg cfg_req} {
    set setup_path [worst_path -from [get_ports $pin] -path_delay max]
    set hold_path [worst_path -from [get_ports $pin] -path_delay min]
    if {$setup_path eq "" || $hold_path eq ""} {
        puts "FAIL $corner: no setup or hold check at $pin"
        incr failed
        continue
    }
    puts [format "%-6s %-10s %-18s %10.1f setup" $corner $clock $pin [expr {$period - [lindex $setup_path 1]}]]
    puts [format "%-6s %-10s %-18s %10.1f hold" $corner $clock $pin [lindex $hold_path 1]]
}

# Compare the clock-to-output with the slower corner's
if {[info exists ::env(REFERENCE)]} {
    set channel [open $::env(REFERENCE)]
    set reference [read $channel]
    close $channel
    foreach {pin delay} $figures {
        set slower [dict get $reference $pin]
        if {$delay < $slower} {
            puts [format "PASS %s: %s clock to output %.1f ps, below %.1f ps" $corner $pin $delay $slower]
        } else {
            puts [format "FAIL %s: %s clock to output %.1f ps, not below %.1f ps" $corner $pin $delay $slower]
            incr failed
        }
    }
}

set channel [open $::env(FIGURES) w]
puts $channel $figures
close $channel
puts "liberty check: $corner, $failed failed"
exit [expr {$failed > 0}]
