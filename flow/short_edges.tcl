# SPACING AT SHORT EDGES
# The kit's rules ask 25 nm between an M1, M2 or M3 edge of at most 36 nm and a longer edge (ASAP7 design
# rule manual, M1-M3 design rules, S.2), while the technology LEF holds the router to 18 nm beside a side.
# Two kinds of shape in a routed block break it, and both are kept out while the router works:
# - a V1 whose M1 pad sticks out of the cell's pin and shortens the pin's edges: the router takes only
#   access points whose M1 pad lies inside the pin (via in pin on M1);
# - the grid's M2 to M5 via stacks, whose M3 pads have sides of 34 nm, beside a signal wire on the next
#   M3 track: each pad is an M3 obstruction while routing, widened on both sides by the 25 nm less the
#   spacing that the router keeps from an obstruction, and taken out again after routing.
set via_in_pin_args [list -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer]
set via_pad_obstructions {}

proc cover_via_pads {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $::via_pad_layer]
    set widen [expr {round($::short_edge_spacing * $dbu) - [$layer getSpacing]}]
    if {$widen <= 0} { error "the pad clearance $::short_edge_spacing um is not above the $::via_pad_layer spacing" }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} { set via [$sbox getTechVia] }
                lassign [$sbox getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    lappend ::via_pad_obstructions [odb::dbObstruction_create $block $layer \
                        [expr {$x + [$box xMin] - $widen}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax] + $widen}] [expr {$y + [$box yMax]}]]
                }
            }
        }
    }
    if {![llength $::via_pad_obstructions]} { error "no grid via has a pad on $::via_pad_layer" }
    puts "grid via pads on $::via_pad_layer kept clear: [llength $::via_pad_obstructions], widened by $widen dbu a side"
}

proc uncover_via_pads {} {
    foreach obstruction $::via_pad_obstructions { odb::dbObstruction_destroy $obstruction }
    puts "grid via pad obstructions taken out: [llength $::via_pad_obstructions]"
    set ::via_pad_obstructions {}
}
