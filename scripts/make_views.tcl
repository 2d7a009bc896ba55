#!/usr/bin/env tclsh
# SRAM views for the flow

# Usage: make_views.tcl PLATFORM_DIR OUT_DIR MACRO...
if {[llength $argv] < 3} {
    puts stderr "usage: make_views.tcl PLATFORM_DIR OUT_DIR MACRO..."
    exit 2
}
lassign $argv platform_dir out_dir
set macros [lrange $argv 2 end]

# Energy of one enabled access in pJ (2.5 mW at 800 MHz)
set access_energy 3.125

proc fail {message} {
    puts stderr "views: ERROR: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Write one internal_power group of a clock pin
proc clock_power {enable rise} {
    set template fakeregfile_128x64_energy_template_clkslew
    set lines {}
    lappend lines "        internal_power(){"
    lappend lines "            when : \"$enable\";"
    lappend lines "            rise_power($template) {"
    lappend lines "                index_1 (\"0.009, 0.227\");"
    lappend lines "                values (\"$rise, $rise\")"
    lappend lines "            }"
    lappend lines "            fall_power($template) {"
    lappend lines "                index_1 (\"0.009, 0.227\");"
    lappend lines "                values (\"0, 0\")"
    lappend lines "            }"
    lappend lines "        }"
    return $lines
}

# Rewrite the power model of a fakeregfile Liberty view
proc write_power_model {text energy} {
    set enables {rclk ren_in wclk wen_in}
    set output {}
    set pin ""
    set skip_depth 0
    set depth 0
    set replaced 0
    set group ""
    foreach line [split $text "\n"] {
        set opens [regexp -all {\{} $line]
        set closes [regexp -all {\}} $line]
        if {$skip_depth > 0} {
            incr depth [expr {$opens - $closes}]
            if {$depth < $skip_depth} {
                set skip_depth 0
            }
            continue
        }
        if {[regexp {^\s*(pin|bus)\s*\(\s*([A-Za-z_0-9]+)\s*\)} $line -> kind name]} {
            set pin $name
        }
        if {[dict exists $enables $pin] && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
            # Drop the installed clock energy and put the gated one in its place
            set skip_depth [expr {$depth + 1}]
            incr depth [expr {$opens - $closes}]
            set enable [dict get $enables $pin]
            lappend output {*}[clock_power $enable $energy]
            lappend output {*}[clock_power "!$enable" 0]
            incr replaced
            continue
        }
        incr depth [expr {$opens - $closes}]
        regexp {^\s*([a-z_]+)\s*\(.*\{} $line -> group
        if {[string match *_power $group] && [regexp {^(\s*values\s*\(")[0-9.]+,\s*[0-9.]+("\)\s*)$} $line -> head tail]} {
            set line "${head}0, 0$tail"
        }
        if {[regexp {^(\s*cell_leakage_power\s*:\s*)[0-9.]+(\s*;.*)$} $line -> head tail]} {
            set line "${head}0$tail"
        }
        lappend output $line
    }
    return [list [join $output "\n"] $replaced]
}

file mkdir $out_dir

foreach macro $macros {
    if {[string match "*256x64*" $macro]} {
        fail "$macro is a 256x64 view, which the memory release withdrew"
    }
    set lef $platform_dir/lef/$macro.lef
    set lib $platform_dir/lib/NLDM/$macro.lib
    foreach path [list $lef $lib] {
        if {![file exists $path]} {
            fail "missing view $path"
        }
    }

    # Copy the LEF unchanged
    puts "views: copying $lef"
    file copy -force $lef $out_dir/$macro.lef

    # Copy the Liberty with the access energy model
    puts "views: writing $out_dir/$macro.lib with $access_energy pJ a rising edge of an enabled port"
    lassign [write_power_model [read_text $lib] $access_energy] text replaced
    if {$replaced != 2} {
        fail "$macro: expected the power of two clock pins, rewrote $replaced"
    }
    if {[regexp {1\.345|0\.013} $text]} {
        fail "$macro: installed energy values are left in the view"
    }
    write_text $out_dir/$macro.lib $text
}

# Check the folder holds no 256x64 view
set stale [glob -nocomplain -directory $out_dir *256x64*]
if {[llength $stale] > 0} {
    fail "256x64 views in $out_dir: $stale"
}
puts "views: done, [llength $macros] macro(s) in $out_dir"
