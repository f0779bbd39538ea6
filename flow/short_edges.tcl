# SPACING AT SHORT EDGES
# The kit's rules ask 25 nm between an M1, M2 or M3 edge of at most 36 nm and a longer edge (ASAP7 design
# rule manual, M1-M3 design rules, S.2), while the technology LEF holds the router to 18 nm beside a side.
# Two kinds of shape in a routed block break it, and both are kept out while the router works:
# - a V1 whose M1 pad sticks out of the cell's pin and shortens the pin's edges: the router takes only
#   access points whose M1 pad lies inside the pin (via in pin on M1);
# - the grid's M2 to M5 via stacks, whose M3 pads have sides of 34 nm, beside a signal wire on the next
#   M3 track: each pad is an M3 obstruction while routing, widened on both sides by the 25 nm less the
#   spacing that the router keeps from an obstruction, and taken out again after routing;
# - a V1 pad that hangs 11 nm from a bar of a C-shaped output pin into the pin's notch, where the bar's
#   inner edge faces another shape of the cell 18 nm away: the edge left beside the pad is under 36 nm.
#   The via-in-pin rule does not bar it. An M1 strip in the notch, 20 nm from the bar, is an obstruction
#   while routing (cover_pin_notches).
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

# C-SHAPED PINS
set pin_notch_obstructions {}
# Returns, in the master's coordinates, a strip inside the notch of a C-shaped M1 pin along each of its two
# bars that faces another shape of the cell closer than the short-edge spacing. The strip is kept 20 nm from
# the bar and 18 nm from the upright bar: a V1 pad centred on the bar (2 nm over its edge) and a pad on the
# upright bar keep their access, and a pad that hangs from the bar into the notch cannot be placed.
proc pin_notch {master mterm layer} {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] != 3} { return {} }
    set uprights {}
    set bars {}
    foreach b $boxes {
        lassign $b x1 y1 x2 y2
        if {$y2 - $y1 > $x2 - $x1} { lappend uprights $b } else { lappend bars $b }
    }
    if {[llength $uprights] != 1 || [llength $bars] != 2} { return {} }
    lassign [lindex $uprights 0] ux1 uy1 ux2 uy2
    set bars [lsort -real -index 1 $bars]
    lassign [lindex $bars 0] bx1 by1 bx2 by2
    lassign [lindex $bars 1] tx1 ty1 tx2 ty2
    # both bars end on the upright, at its two ends, and on the same side
    if {$by1 > $uy1 || $ty2 < $uy2} { return {} }
    set side 0
    if {$bx2 == $ux2 && $tx2 == $ux2 && $bx1 < $ux1 && $tx1 < $ux1} { set side -1 }
    if {$bx1 == $ux1 && $tx1 == $ux1 && $bx2 > $ux2 && $tx2 > $ux2} { set side 1 }
    if {!$side} { return {} }
    # the cell's other M1 shapes
    set others {}
    set pins {}
    foreach other [$master getMTerms] {
        if {$other eq $mterm || [$other getSigType] ne "SIGNAL"} continue
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $layer} continue
                lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keep [$layer getSpacing]
    set short [expr {round($::short_edge_spacing * $dbu)}]
    set bar_keep [expr {$keep + round(0.002 * $dbu)}]
    set strips {}
    # bottom bar: its inner edge is its top; top bar: its bottom
    foreach {bar inner dir} [list [list $bx1 $by1 $bx2 $by2] $by2 1 [list $tx1 $ty1 $tx2 $ty2] $ty1 -1] {
        lassign $bar x1 y1 x2 y2
        if {$side < 0} { set lo $x1; set hi [expr {$ux1 - $keep}] } else { set lo [expr {$ux2 + $keep}]; set hi $x2 }
        if {$hi <= $lo} continue
        set faced 0
        foreach o $others {
            lassign $o ox1 oy1 ox2 oy2
            if {$ox2 <= $x1 || $ox1 >= $x2} continue
            if {$dir > 0} { set gap [expr {$oy1 - $inner}] } else { set gap [expr {$inner - $oy2}] }
            if {$gap > 0 && $gap < $short} { set faced 1 }
        }
        if {!$faced} continue
        # A pad on another pin, or on a neighbour's pin at the cell's edge, can hang 11 nm beyond it.
        set lo [expr {max($lo, 2 * $keep)}]
        set hi [expr {min($hi, [$master getWidth] - 2 * $keep)}]
        if {$hi <= $lo} continue
        if {$dir > 0} {
            set strip [list $lo [expr {$inner + $bar_keep}] $hi [expr {$inner + $bar_keep + $keep}]]
        } else {
            set strip [list $lo [expr {$inner - $bar_keep - $keep}] $hi [expr {$inner - $bar_keep}]]
        }
        if {[box_distance $strip $pins] < 2 * $keep} continue
        lappend strips $strip
    }
    return $strips
}

proc box_distance {box others} {
    lassign $box x1 y1 x2 y2
    set nearest inf
    foreach other $others {
        lassign $other ox1 oy1 ox2 oy2
        set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
        set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return $nearest
}

proc cover_pin_notches {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $::via_in_pin_layer]
    set notches [dict create]
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $notches $name]} {
            set list {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ne "SIGNAL"} continue
                lappend list {*}[pin_notch $master $mterm $layer]
            }
            dict set notches $name $list
        }
        set list [dict get $notches $name]
        if {![llength $list]} continue
        dict incr counts $name
        lassign [$inst getLocation] x y
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach notch $list {
            lassign $notch x1 y1 x2 y2
            switch $orient {
                R0 { set rect [list $x1 $y1 $x2 $y2] }
                MX { set rect [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
                MY { set rect [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
                R180 { set rect [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
                default { error "[$inst getName]: orientation $orient of a cell with a C-shaped pin" }
            }
            lassign $rect x1 y1 x2 y2
            lappend ::pin_notch_obstructions [odb::dbObstruction_create $block $layer \
                [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    puts "C-shaped pin notches kept clear on $::via_in_pin_layer: [llength $::pin_notch_obstructions] in [dict size $counts] masters"
    dict for {name count} $counts { puts "  $name $count" }
}

proc uncover_pin_notches {} {
    foreach obstruction $::pin_notch_obstructions { odb::dbObstruction_destroy $obstruction }
    puts "pin notch obstructions taken out: [llength $::pin_notch_obstructions]"
    set ::pin_notch_obstructions {}
}
