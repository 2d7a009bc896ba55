# Timing model of one corner

source [file dirname [info script]]/corner.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN_TOP)

# Copy the functional constraints without their driving cells and port loads
# write_timing_model counts the clock port's driving cell into every arc (about 25 ps here), and
# it builds the SDC's 5 fF port load into the output tables, so that a top which sets its own
# load counted it twice (14 ps more clock-to-output at the slow corner in the closure pass).
set channel [open $::env(SDC_FILE)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}]
set model_sdc $out_dir/model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
puts "$corner: [expr {[llength $lines] - [llength $kept]}] set_driving_cell and set_load lines left out of $::env(SDC_FILE)"

read_sdc $model_sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set model $out_dir/$design.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Make the supply ports pg_pins
# write_timing_model writes VDD and VSS as plain inputs, which the plain netlist does not have.
set channel [open $model]
set text [read $channel]
close $channel
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set voltages {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} || ![llength [$net getBTerms]]} {
        continue
    }
    set name [$net getName]
    set pin_pattern "pin\\(\"$name\"\\) \\{\[^\}\]*\\}"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
    if {![regsub $pin_pattern $text $pg_pin text]} {
        error "$corner: no pin $name in $model"
    }
    append voltages "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$voltages" text
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "$corner: wrote $model"
