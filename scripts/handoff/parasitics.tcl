# Parasitics of each corner

set out_dir $::env(OUT_DIR)
set design $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Count the routed nets
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

# Extract the routed layout
# ASAP7 has one rule set, so every corner gets the same parasitics.
if {$routed > 0} {
    puts "parasitics: $routed routed nets, extracted with rcx_patterns.rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach corner $::env(CORNERS) {
        file mkdir $out_dir/$corner
        write_spef $out_dir/$corner/$design.spef
        puts "parasitics: wrote $out_dir/$corner/$design.spef"
    }
    exit
}

# Estimate the placed layout
# The estimate needs the units of a Liberty, and any corner gives the same wires.
puts "parasitics: $::env(DATABASE) is not routed, so the SPEF holds placement estimates"
set corner slow
source [file dirname [info script]]/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
    file mkdir $out_dir/$corner
    estimate_parasitics -placement -spef_file $out_dir/$corner/$design.spef
    puts "parasitics: wrote $out_dir/$corner/$design.spef"
}
