# Constraints of one mode

source [file dirname [info script]]/corner.tcl

# Resolve the port budgets on this layout
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Report unconstrained ports and endpoints
check_setup

write_sdc -no_timestamp $::env(OUT_FILE)
puts "$::env(MODE): wrote $::env(OUT_FILE)"
