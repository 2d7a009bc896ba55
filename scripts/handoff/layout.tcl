# Netlists, DEF and LEF abstract

source $::env(FLOW_SCRIPTS)/settings.tcl
set out_dir $::env(OUT_DIR)
set design $::env(DESIGN_TOP)
set_thread_count $::env(THREADS)

read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# List the cells without signal pins
# Taps, fillers and decaps have nothing to time or simulate, so the plain netlist leaves them out.
set physical_cells {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical_cells $master
    }
}
puts "layout: left out of the plain netlist: $physical_cells"

# Write the netlists
write_verilog -remove_cells $physical_cells $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v

write_def $out_dir/$design.def

# Obstruct the whole outline on every signal layer
# The abstract obstructs each used layer only over the block's shapes, which stop at the core on
# the east side. A full-outline obstruction keeps the tile's signal routing off the block there too.
set die [$block getDieArea]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}

# Write the abstract
# Each used layer becomes one obstruction over the outline, rather than every shape of the block,
# which would leave gaps for the tile's router between the block's own wires.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
puts "layout: wrote $out_dir/$design.v, ${design}_pg.v, $design.def and $design.lef"
