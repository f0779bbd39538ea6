# SCAN FLOP SWAP
# scan_replace crashes on this kit, so each DFFHQN becomes its SDFH twin by hand, keeping its name.
proc replace_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "no scan twin for $master_name" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr count
    }
    return $count
}

# CHAIN STITCH
# A scan link joins two flops under one clock gate, or two ungated flops close together, so that
# the clock tree gives both ends nearly the same arrival and hold repair leaves the links alone.
# The ungated flops go into clusters of at most 20 within 40 um, much like the leaves that the
# tree builder makes of them.
proc split_by_place {flops size span} {
    set xs [lmap entry $flops { lindex $entry 0 }]
    set ys [lmap entry $flops { lindex $entry 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $flops] <= $size && max($width, $height) <= $span} { return [list $flops] }
    set sorted [lsort -integer -index [expr {$height > $width}] $flops]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_by_place [lrange $sorted $half end] $size $span]]
}

# Index of the entry nearest to x y, the first one on a tie.
proc nearest {entries x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $entries {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc stitch_scan_chains {chain_count report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Flops by clock net
    set gated {}
    set ungated {}
    set total 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} { error "[$inst getName] has no clock" }
        lassign [$inst getLocation] x y
        incr total
        if {[llength [$net getBTerms]]} {
            lappend ungated [list $x $y $inst]
        } else {
            dict lappend gated [$net getName] [list $x $y $inst]
        }
    }
    set groups [dict values $gated]
    if {[llength $ungated]} { lappend groups {*}[split_by_place $ungated 20 [expr {40 * $dbu}]] }
    if {$total < $chain_count} { error "only $total scan flops for $chain_count chains" }

    # Group centres
    set centres {}
    foreach group $groups {
        set x_sum [tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]]
        set y_sum [tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]]
        lappend centres [list [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]]
    }

    # Walk from group to group, each time to the nearest centre, and through a group from flop to
    # nearest flop. The walk starts at the first scan input.
    set pin [[$block findBTerm "scan_in\[0\]"] getBBox]
    set x [$pin xMin]
    set y [$pin yMin]
    set order {}
    while {[llength $groups]} {
        set index [nearest $centres $x $y]
        set group [lindex $groups $index]
        set groups [lreplace $groups $index $index]
        set centres [lreplace $centres $index $index]
        while {[llength $group]} {
            set index [nearest $group $x $y]
            lassign [lindex $group $index] x y inst
            lappend order $inst
            set group [lreplace $group $index $index]
        }
    }

    set handle [open $report_file w]
    puts $handle "# chain, length, polarity at scan_out (each SDFH stage inverts through QN), then the flops from scan_in to scan_out"
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        set flops [lrange $order $start [expr {$start + $length - 1}]]
        incr start $length

        # A chain runs whichever way brings its ends nearer to its scan pins.
        set in_pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
        set out_pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
        set in_x [$in_pin xMin]
        set in_y [$in_pin yMin]
        set out_x [$out_pin xMin]
        set out_y [$out_pin yMin]
        lassign [[lindex $flops 0] getLocation] first_x first_y
        lassign [[lindex $flops end] getLocation] last_x last_y
        set forward [expr {abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y)}]
        set backward [expr {abs($last_x - $in_x) + abs($last_y - $in_y) + abs($first_x - $out_x) + abs($first_y - $out_y)}]
        if {$backward < $forward} { set flops [lreverse $flops] }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $flops {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        # The last QN also drives logic, so a buffer carries it to the port.
        set last [lindex $flops end]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED

        puts $handle "chain $chain $length [expr {$length % 2 ? "inverted" : "true"}]"
        foreach inst $flops { puts $handle "  [$inst getName]" }
    }
    close $handle
}
