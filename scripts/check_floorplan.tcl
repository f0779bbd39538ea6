source [file dirname [info script]]/../flow/load.tcl

set failures 0
proc result {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

read_kit
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box} {
    return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc layer_index {name} { return [string range $name 1 end] }

# Routed segments and vias of a net as {layer x0 y0 x1 y1} in microns, read op by op from its wire.
proc wire_boxes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    set layer ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 {
                # PATH, JUNCTION, SHORT, VWIRE: a new path starts on this layer
                set layer [[$decoder getLayer] getName]
                set previous {}
            }
            4 - 5 {
                # POINT, POINT_EXT
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    lappend boxes [list $layer [expr {min($x0, $x1) / $::dbu}] [expr {min($y0, $y1) / $::dbu}] \
                        [expr {max($x0, $x1) / $::dbu}] [expr {max($y0, $y1) / $::dbu}]]
                }
                set previous $point
            }
            6 - 7 {
                # VIA, TECH_VIA: both metals at the current point; the path goes on from the via's other layer
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend boxes [list [$via_layer getName] [expr {$x / $::dbu}] [expr {$y / $::dbu}] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
                }
                set layer [[$decoder getLayer] getName]
            }
            8 {
                # RECT: a patch beside the current point. The Tcl interface cannot return its offsets,
                # so patches are left out here; scripts/check_keepout_gds.py judges every shape of
                # the GDS in the keep-out, patches included.
            }
        }
    }
    return $boxes
}

# OUTLINE
lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
result outline [expr {abs($width - $die_width) < 0.01 && abs($height - $die_height) < 0.01 && abs($width / $height - 1.4) < 0.03}] \
    "die $width x $height um, aspect [format %.3f [expr {$width / $height}]]"

# UTILIZATION
set figures [design_figures]
set utilization [dict get $figures utilization_pct]
result utilization [expr {$utilization <= $utilization_target && $utilization >= $utilization_floor}] \
    "$utilization% of [dict get $figures free_area_um2] um2 (placed, from $utilization_floor to $utilization_target)"
# about 50,000 placed cells, a fifth either way
set cells [dict get $figures cells]
result "cell count" [expr {$cells >= 40000 && $cells <= 60000}] "$cells standard cells without taps and fill, planned about 50,000"
result slvt [expr {[dict get $figures slvt_pct] <= $slvt_max_pct}] "[dict get $figures slvt_pct]% of [dict get $figures cells] cells"

# KEEP-OUT
lassign $keepout_center fraction_x fraction_y
set keepout [list [expr {$width * $fraction_x - $keepout_size / 2}] [expr {$height * $fraction_y - $keepout_size / 2}] \
    [expr {$width * $fraction_x + $keepout_size / 2}] [expr {$height * $fraction_y + $keepout_size / 2}]]
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [microns [$inst getBBox]] $keepout]} { lappend inside [$inst getName] }
}
result keepout_cells [expr {![llength $inside]}] "[llength $inside] instances in [format {%.1f %.1f %.1f %.1f} {*}$keepout] [lrange $inside 0 4]"

set shapes {}
set high_nets {}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {[regexp {^M[1-5]$} $layer] && [overlaps [microns $shape] $keepout]} { lappend shapes "[$net getName] $layer" }
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    # Signal wires are read once here, for the keep-out and for the routing layers below.
    foreach box [wire_boxes $net] {
        set layer [lindex $box 0]
        if {[regexp {^M[1-5]$} $layer] && [overlaps [lrange $box 1 4] $keepout]} { lappend shapes "[$net getName] $layer" }
        if {[regexp {^M(\d+)$} $layer -> level] && $level > 7} { dict set high_nets [$net getName] 1 }
    }
}
result keepout_wires [expr {![llength $shapes]}] "[llength $shapes] supply or signal shapes on M1-M5 [lrange [lsort -unique $shapes] 0 4]"

set covered {}
foreach obstruction [$block getObstructions] {
    lassign [microns [$obstruction getBBox]] x0 y0 x1 y1
    if {$x0 <= [lindex $keepout 0] + 0.001 && $y0 <= [lindex $keepout 1] + 0.001 && $x1 >= [lindex $keepout 2] - 0.001 && $y1 >= [lindex $keepout 3] - 0.001} {
        lappend covered [[[$obstruction getBBox] getTechLayer] getName]
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] x0 y0 x1 y1
    if {$x0 <= [lindex $keepout 0] + 0.001 && $y0 <= [lindex $keepout 1] + 0.001 && $x1 >= [lindex $keepout 2] - 0.001 && $y1 >= [lindex $keepout 3] - 0.001} {
        set placement_blocked 1
    }
}
set missing [lmap layer {M1 M2 M3 M4 M5} { if {$layer in $covered} continue; set layer }]
result keepout_blockages [expr {$placement_blocked && ![llength $missing]}] "placement [expr {$placement_blocked ? "blocked" : "open"}], routing open on {$missing}"

# MACROS
set line_buffers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isBlock]} continue
    set box [microns [$inst getBBox]]
    set orient [$inst getOrient]
    set expected [dict get $orientation $master]
    if {$master eq "fakeregfile_128x64"} { set expected MY }
    result "orientation [$inst getName]" [expr {$orient eq $expected}] "$orient, expected $expected"
    lassign $box x0 y0 x1 y1
    switch $master {
        fakeregfile_128x64 {
            regexp {(\d+)\D*$} [$inst getName] -> index
            set south [expr {$y0 - $die_bottom < $height / 2}]
            result "line buffer LB$index" [expr {$x1 + $macro_halo <= [lindex $keepout 0] && $south == ($index < 3)}] \
                "at [format {%.2f %.2f} $x0 $y0], expected in the [expr {$index < 3 ? "south" : "north"}] row west of the keep-out"
            lappend line_buffers [list $index $box]
        }
        fakeregfile_64x64 {
            set gap [expr {$x0 - [lindex $keepout 2]}]
            result "kernel queue" [expr {$gap >= $macro_halo - 0.01 && $gap <= $macro_halo + 1.0}] "[format %.2f $gap] um east of the keep-out"
        }
        fakeram_256x64 {
            result "trajectory buffer" [expr {$x0 >= [lindex $keepout 2] && $die_top - $y1 < $core_margin + 0.5}] \
                "at [format {%.2f %.2f} $x0 $y0], [format %.2f [expr {$die_top - $y1}]] um from the north edge"
        }
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isBlock]} continue
        lassign [microns [$other getBBox]] ox0 oy0 ox1 oy1
        set halo_box [list [expr {$ox0 - $macro_halo}] [expr {$oy0 - $macro_halo}] [expr {$ox1 + $macro_halo}] [expr {$oy1 + $macro_halo}]]
        if {[overlaps $box $halo_box]} { result "macro spacing [$inst getName]" 0 "inside the halo of [$other getName]" }
    }
}
result "line buffer count" [expr {[llength $line_buffers] == 6}] "[llength $line_buffers] found"

# LINE BUFFER CHANNELS
# Each channel needs 6 um of rows between the neighbours' halos, and its cells must sit legally on those rows.
set rows [lmap row [$block getRows] { microns [$row getBBox] }]
foreach first {0 1 3 4} {
    set left [lindex [lsearch -inline -index 0 $line_buffers $first] 1]
    set right [lindex [lsearch -inline -index 0 $line_buffers [expr {$first + 1}]] 1]
    if {$left eq "" || $right eq ""} { result "channel LB$first" 0 "line buffer missing"; continue }
    set channel [list [expr {[lindex $left 2] + $macro_halo}] [expr {max([lindex $left 1], [lindex $right 1])}] \
        [expr {[lindex $right 0] - $macro_halo}] [expr {min([lindex $left 3], [lindex $right 3])}]]
    set channel_width [expr {[lindex $channel 2] - [lindex $channel 0]}]
    set cells 0
    set illegal {}
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} continue
        set box [microns [$inst getBBox]]
        if {![overlaps $box $channel]} continue
        incr cells
        set on_row 0
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            if {[lindex $box 0] >= $rx0 - 0.001 && [lindex $box 2] <= $rx1 + 0.001 && abs([lindex $box 1] - $ry0) < 0.001} { set on_row 1; break }
        }
        if {!$on_row || [lindex $box 0] < [lindex $channel 0] - 0.001 || [lindex $box 2] > [lindex $channel 2] + 0.001} {
            lappend illegal [$inst getName]
        }
    }
    result "channel LB$first-LB[expr {$first + 1}]" [expr {$channel_width >= 5.99 && ![llength $illegal]}] \
        "[format %.2f $channel_width] um of rows, $cells cells, [llength $illegal] off its rows [lrange $illegal 0 3]"
}
set illegal_placement [catch { tee -quiet -variable placement_log check_placement } placement_error]
result "legal placement" [expr {!$illegal_placement}] [expr {$illegal_placement ? $placement_error : "check_placement clean"}]

# PINS
set edges {
    s_ref_* west  m_ref_* east  traj_* north
    clk south  rst_n south  scan_en south  scan_in* south  scan_out* south
}
set middle_x [expr {($die_left + $die_right) / 2}]
set wrong {}
set far {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend wrong "$name [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set expected ""
    foreach {pattern edge} $edges { if {[string match $pattern $name]} { set expected $edge; break } }
    set box [microns [$bterm getBBox]]
    lassign $box x0 y0 x1 y1
    set side [expr {$x0 <= $die_left + 0.001 ? "west" : $x1 >= $die_right - 0.001 ? "east" : $y0 <= $die_bottom + 0.001 ? "south" : $y1 >= $die_top - 0.001 ? "north" : "inside"}]
    set layers [lmap pin [$bterm getBPins] { lmap shape [$pin getBoxes] { [$shape getTechLayer] getName } }]
    set layer [lindex [concat {*}$layers] 0]
    if {$side ne $expected || [layer_index $layer] > 7} { lappend wrong "$name $side $layer" }
    set offset [expr {abs(($x0 + $x1) / 2 - $middle_x)}]
    if {$name eq "clk" && $offset > 1.0} { lappend far "clk [format %.1f $offset]" }
    if {[regexp {^(rst_n|scan_)} $name] && $offset > $width / 5} { lappend far "$name [format %.1f $offset]" }
}
result "pin edges" [expr {![llength $wrong]}] "[llength $wrong] off their edge or layer [lrange $wrong 0 5]"
result "south pins" [expr {![llength $far]}] "clk within 1 um of the middle, reset and scan within a fifth of the width [lrange $far 0 3]"

# SCAN CHAINS
# Repair may have buffered the links, so each search goes through buffers and inverters.
proc next_link {net chain} {
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {"scan_out\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} { return [list port $net $inverted] }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} { return [list flop $inst $inverted] }
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] [expr {$inverted ^ [string match INV* $master]}] }
                }
            }
        }
    }
    return {}
}

set chained {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set inversions 0
    while {1} {
        lassign [next_link $net $chain] kind found inverted
        set inversions [expr {$inversions + $inverted}]
        if {$kind ne "flop"} break
        if {[dict exists $chained [$found getName]]} break
        dict set chained [$found getName] $chain
        incr length
        set net [[$found findITerm QN] getNet]
    }
    lappend lengths [expr {$kind eq "port" ? $length : -$length}]
    # Every SDFH stage inverts through QN.
    lappend polarities [expr {($length + $inversions) % 2 ? "inverted" : "true"}]
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr flops }
    if {[regexp {^DFF|^DHL|^DLL} $master]} { lappend plain [$inst getName] }
}
result "scan flops" [expr {![llength $plain]}] "[llength $plain] flops or latches without scan [lrange $plain 0 3]"
set unchained [expr {$flops - [dict size $chained]}]
set balanced [expr {[tcl::mathfunc::min {*}$lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}]
result "scan chains" [expr {$balanced && $unchained == 0 && [llength $lengths] == $scan_chains}] \
    "lengths {$lengths}, polarity {$polarities}, $unchained of $flops scan flops unchained (a negative length does not reach scan_out)"

# ROUTING LAYERS
set tops [list [lindex $signal_layers end] [lindex $clock_layers end] [dict get $pin_layers horizontal] [dict get $pin_layers vertical]]
set high [dict keys $high_nets]
set capped [expr {[tcl::mathfunc::max {*}[lmap layer $tops { layer_index $layer }]] <= 7}]
result "routing layers" [expr {$capped && ![llength $high]}] "settings top layers {$tops}, [llength $high] signal nets above M7"

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
