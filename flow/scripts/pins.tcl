# Pin placement

# List a bus bit by bit, lowest bit first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# South edge, west to east: request, ack, response, invalidate
set west_south [concat rtr_req_valid [bus_bits rtr_req_flit 128] rtr_req_ready rtr_req_credit \
    rtr_ack_valid [bus_bits rtr_ack_flit 64] rtr_ack_ready rtr_ack_credit]
set east_south [concat rtr_rsp_valid [bus_bits rtr_rsp_flit 128] rtr_rsp_ready \
    rtr_inv_valid [bus_bits rtr_inv_flit 128] rtr_inv_ready]

# North edge over the centre gap: LLC request then completion
set north [concat llc_req_valid [bus_bits llc_req_data 96] llc_req_ready \
    llc_cpl_valid [bus_bits llc_cpl_data 32] llc_cpl_ready]

# West edge, north to south: register port, clocks, resets, scan
set west [concat cfg_req cfg_write [bus_bits cfg_addr 12] [bus_bits cfg_wdata 32] cfg_ack [bus_bits cfg_rdata 32] \
    clk_core clk_cfg core_rst_n cfg_rst_n scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]

# Track grid of a layer in um: offset and pitch across its direction
proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list [expr {$origin / 1000.0}] [expr {$step / 1000.0}]]
}

# Place a row of pins along one edge, centred in a span, on the layer's tracks
# Positions run from low to high coordinate, so a list in west-to-east order reads that way on
# the south and north edges, and one in north-to-south order is reversed for the west edge.
# The pitch shrinks, in whole tracks, when the row would not fit in its span.
proc place_edge {pins layer edge low high pitch} {
    lassign [track_grid $layer] origin step
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set count [llength $pins]
    set tracks [expr {min(round($pitch / $step), int(($high - $low) / $step / $count))}]
    if {$tracks < 2} {
        error "pins: $count pins do not fit on the $edge edge between $low and $high um"
    }
    set pitch [expr {$tracks * $step}]
    set start [expr {($low + $high) / 2.0 - $pitch * ($count - 1) / 2.0}]
    set start [expr {$origin + ceil(($start - $origin) / $step) * $step}]
    set depth 0.24
    set position $start
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pins: no port $pin"
        }
        switch $edge {
            south {
                set location [list $position [expr {[$die yMin] / 1000.0 + $depth / 2}]]
                set size [list 0.024 $depth]
            }
            north {
                set location [list $position [expr {[$die yMax] / 1000.0 - $depth / 2}]]
                set size [list 0.024 $depth]
            }
            west {
                set location [list [expr {[$die xMin] / 1000.0 + $depth / 2}] $position]
                set size [list $depth 0.024]
            }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
        set position [expr {$position + $pitch}]
    }
    puts [format "pins: %d on the %s edge (%s) from %.3f to %.3f um, pitch %.3f um" \
        $count $edge $layer $start [expr {$position - $pitch}] $pitch]
}

set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / 1000.0}]
set core_right [expr {[$core_box xMax] / 1000.0}]
set core_bottom [expr {[$core_box yMin] / 1000.0}]
set core_top [expr {[$core_box yMax] / 1000.0}]
set middle [expr {($core_left + $core_right) / 2.0}]

# Put the router groups under each half of the block
place_edge $west_south $south_pin_layer south $core_left $middle $south_pin_pitch
place_edge $east_south $south_pin_layer south $middle $core_right $south_pin_pitch

# Bring the LLC pins in over the centre gap, spilling over the inner banks if needed
place_edge $north $north_pin_layer north [expr {$gap_left - $macro_width}] [expr {$gap_left + $gap + $macro_width}] $north_pin_pitch

# Spread the west pins along their edge
place_edge [lreverse $west] $west_pin_layer west $core_bottom $core_top $west_pin_pitch

# Check that every port is placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: [$bterm getName] is not placed"
    }
}
