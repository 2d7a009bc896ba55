# Detailed routing of the ECO's edits on dir_slice
#
# Every signal wire is taken off and the block is routed again from the guides that global
# routing kept, the edits' new guides included. On wiring read back from a routed database the
# router's checker finds markers at its own tile seams, which held an incremental session of a
# few nets for about an hour; from the guides the session takes as long as the routing stage and
# ends with none.

source $::env(FLOW_SCRIPTS)/settings.tcl
set clock_min_layer M4

# Route only when eco.tcl left edits
if {![file exists $::env(FLOW_DIR)/5_3_eco_edits.odb]} {
    puts "eco: no edits to route"
    exit
}
read_db $::env(FLOW_DIR)/5_3_eco_edits.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set_thread_count $::env(THREADS)
set reports_dir $::env(REPORTS_DIR)
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Take the wires off every signal net, keeping the guides
set cleared 0
set unguided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
    }
}
if {$unguided > 0} {
    error "eco: $unguided connecting nets have no guide and would be left unrouted"
}
puts "eco: wires taken off $cleared nets, to be routed again from their guides"

# Route, within the same bound as the routing stage
set bound {}
if {[info exists ::env(DRT_END_ITERATION)] && $::env(DRT_END_ITERATION) ne ""} {
    set bound [list -droute_end_iter $::env(DRT_END_ITERATION)]
}
detailed_route {*}$bound -output_drc $reports_dir/5_3_eco_drc.rpt -verbose 1

# The rerouted nets are timed on a new extraction in the next step
write_db $::env(FLOW_DIR)/5_3_eco_route.odb
