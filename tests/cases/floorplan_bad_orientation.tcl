# Wrong bank orientation and a pin on the wrong edge

# Turn bank 4, way 2 bank 0, from MY to R0 in place
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match {*g_bank?\[4?\]*} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation R0 -exact -allow_overlap \
            -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
}

# Move the request valid pin from the south to the north edge
set die [$block getDieArea]
place_pin -pin_name rtr_req_valid -layer M5 -pin_size {0.024 0.24} \
    -location [list [expr {0.012 + 0.048 * 400}] [expr {[$die yMax] / 1000.0 - 0.12}]]
