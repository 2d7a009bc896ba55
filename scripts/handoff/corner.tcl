# Session of one corner

set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_db $::env(DATABASE)
set block [ord::get_db_block]
source [file dirname [info script]]/libraries.tcl

# Read the parasitics
# The SPEF of a placed database holds placement estimates, and the log says so.
set spef $::env(SPEF_FILE)
if {![file exists $spef]} {
    error "$corner: no SPEF at $spef"
}
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed > 0} {
    puts "$corner: extracted parasitics from $spef"
} else {
    puts "$corner: estimated parasitics from $spef, because the database is not routed"
}
read_spef $spef

# Find out whether the clock tree is built
# Before the tree, a clock port drives its flops directly, and the latency of that one net means
# nothing. Such a database is timed with ideal clocks.
set direct_sinks 0
foreach port $::env(CLOCK_PORTS) {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr direct_sinks
        }
    }
}
set ::clock_tree_built [expr {$direct_sinks == 0}]
if {$::clock_tree_built} {
    puts "$corner: clock tree built, clocks propagated"
} else {
    puts "$corner: no clock tree ($direct_sinks clock pins on the clock ports), clocks ideal"
}
