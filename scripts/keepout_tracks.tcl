source [file dirname [info script]]/../flow/load.tcl

read_kit
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : "$flow_dir/6_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }

# KEEP-OUT BOX
set die [$block getDieArea]
lassign $keepout_center fraction_x fraction_y
set half [expr {round($keepout_size * $dbu / 2)}]
set center_x [expr {round([$die xMin] + ([$die xMax] - [$die xMin]) * $fraction_x)}]
set center_y [expr {round([$die yMin] + ([$die yMax] - [$die yMin]) * $fraction_y)}]
lassign [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]] \
    left bottom right top
puts "KEEPOUT box_um [microns $left] [microns $bottom] [microns $right] [microns $top]"

# SHAPES NEAR THE BOX
# Every metal shape within a micron of the box, by layer, as {net kind x0 y0 x1 y1} in database units.
set shapes {}
proc add_shape {net kind layer x0 y0 x1 y1} {
    set margin $::dbu
    if {$x1 <= $::left - $margin || $x0 >= $::right + $margin || $y1 <= $::bottom - $margin || $y0 >= $::top + $margin} return
    dict lappend ::shapes [$layer getName] [list $net $kind $x0 $y0 $x1 $y1]
}

proc inside {x0 y0 x1 y1} {
    return [expr {$x0 < $::right && $::left < $x1 && $y0 < $::top && $::bottom < $y1}]
}

proc add_via {net kind via x0 y0} {
    set frame [$via getBBox]
    set origin_x [expr {$x0 - [$frame xMin]}]
    set origin_y [expr {$y0 - [$frame yMin]}]
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        add_shape $net $kind $layer [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]
    }
}

# Patches (RECT) are not returned by the path iterator. Their offsets from the current point are read
# from the wire's raw data, where each RECT opcode (14) is followed by three operands.
proc add_patches {net wire} {
    set anchors {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_RECT} { lappend anchors [list [$decoder getLayer] {*}[lrange [$decoder getPoint] 0 1]] }
    }
    if {![llength $anchors]} return
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
        }
    }
    foreach anchor $anchors offset $offsets {
        lassign $anchor layer x y
        lassign $offset dx0 dy0 dx1 dy1
        add_shape $net patch $layer [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
            [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]
    }
}

set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set name [$net getName]
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                    add_shape $name [expr {$supply ? "power_via" : "via"}] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            } else {
                add_shape $name [expr {$supply ? "strap" : "wire"}] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $supply} continue
    incr routed
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                add_via $name via $via [$shape xMin] [$shape yMin]
            } else {
                add_shape $name wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
    add_patches $name $wire
}
if {!$routed} {
    puts "FAIL no routed signal wires in $odb_file"
    exit 1
}

# M1 TO M5
set low {}
foreach name {M1 M2 M3 M4 M5} {
    if {![dict exists $shapes $name]} continue
    foreach shape [dict get $shapes $name] {
        if {[inside {*}[lrange $shape 2 5]]} { lappend low "[lindex $shape 0] $name" }
    }
}
puts "M1-M5 wires [llength $low]"

# SIGNALS AND STRAPS
# Signal length is the centre line of each segment inside the box, without the line-end extensions.
proc crossings {name} {
    set nets {}
    set straps {}
    set length 0
    set layer_shapes [expr {[dict exists $::shapes $name] ? [dict get $::shapes $name] : {}}]
    foreach shape $layer_shapes {
        lassign $shape net kind x0 y0 x1 y1
        if {![inside $x0 $y0 $x1 $y1]} continue
        switch $kind {
            strap {
                set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
                dict set straps $net [expr {$horizontal ? $y0 + $y1 : $x0 + $x1}] 1
            }
            wire - via - patch {
                dict set nets $net 1
                if {$kind ne "wire"} continue
                set width [expr {min($x1 - $x0, $y1 - $y0)}]
                if {$x1 - $x0 >= $y1 - $y0} {
                    set middle [expr {($y0 + $y1) / 2}]
                    if {$middle < $::bottom || $middle > $::top} continue
                    set span [expr {min($x1 - $width / 2, $::right) - max($x0 + $width / 2, $::left)}]
                } else {
                    set middle [expr {($x0 + $x1) / 2}]
                    if {$middle < $::left || $middle > $::right} continue
                    set span [expr {min($y1 - $width / 2, $::top) - max($y0 + $width / 2, $::bottom)}]
                }
                set length [expr {$length + max($span, 0)}]
            }
        }
    }
    puts "$name signal_nets [dict size $nets]"
    puts "$name signal_length_um [format %.1f [expr {double($length) / $::dbu}]]"
    foreach supply {VDD VSS} {
        puts "$name power_straps_$supply [expr {[dict exists $straps $supply] ? [dict size [dict get $straps $supply]] : 0}]"
    }
}

# TRACKS
# A track is taken where a shape on its layer, widened by the layer's spacing and half its wire width,
# covers it. A track counts as free only if nothing takes it anywhere over the box; one taken over part
# of the box counts as partly used.
proc layer_frame {name} {
    set layer [$::tech findLayer $name]
    set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        return [list y $reach $::left $::right $::bottom $::top]
    }
    return [list x $reach $::bottom $::top $::left $::right]
}

# Spans over the box of each given track that shapes on the layer take, as {start end net kind}.
proc cover_tracks {name tracks} {
    lassign [layer_frame $name] axis reach along_low along_high
    set cover {}
    set layer_shapes [expr {[dict exists $::shapes $name] ? [dict get $::shapes $name] : {}}]
    foreach shape $layer_shapes {
        lassign $shape net kind x0 y0 x1 y1
        if {$axis eq "y"} {
            lassign [list $x0 $x1 $y0 $y1] along_start along_end cross_start cross_end
        } else {
            lassign [list $y0 $y1 $x0 $x1] along_start along_end cross_start cross_end
        }
        set along_start [expr {max($along_start, $along_low)}]
        set along_end [expr {min($along_end, $along_high)}]
        if {$along_end <= $along_start} continue
        foreach track $tracks {
            if {$track > $cross_start - $reach && $track < $cross_end + $reach} {
                dict lappend cover $track [list $along_start $along_end $net $kind]
            }
        }
    }
    return $cover
}

set free_tracks {}
proc track_cover {name} {
    set layer [$::tech findLayer $name]
    set grid [$::block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        puts "FAIL no track grid on $name"
        exit 1
    }
    lassign [layer_frame $name] axis reach along_low along_high cross_low cross_high
    set coordinates [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
    set tracks [lmap coordinate [lsort -integer $coordinates] {
        if {$coordinate < $cross_low || $coordinate > $cross_high} continue
        set coordinate
    }]
    set cover [cover_tracks $name $tracks]
    set free 0
    set partly 0
    set full 0
    set free_spans {}
    foreach track $tracks {
        if {![dict exists $cover $track]} {
            incr free
            dict lappend ::free_tracks $name $track
            dict set free_spans $track [list [list $along_low $along_high]]
            continue
        }
        set spans {}
        set position $along_low
        foreach interval [lsort -integer -index 0 [dict get $cover $track]] {
            lassign $interval start end
            if {$start > $position} { lappend spans [list $position $start] }
            set position [expr {max($position, $end)}]
        }
        if {$position < $along_high} { lappend spans [list $position $along_high] }
        if {[llength $spans]} { incr partly } else { incr full }
        dict set free_spans $track $spans
    }
    puts "$name tracks [llength $tracks]"
    puts "$name tracks_free $free"
    puts "$name tracks_partly_used $partly"
    puts "$name tracks_fully_used $full"
    return $free_spans
}

foreach name {M6 M7 M8 M9} {
    crossings $name
    set free_spans($name) [track_cover $name]
}

# Crossings of an M6 and an M7 track that are both free at that point, where a via could stand.
proc open_at {spans point} {
    foreach span $spans {
        if {[lindex $span 0] <= $point && $point <= [lindex $span 1]} { return 1 }
    }
    return 0
}

set sites 0
dict for {y spans_x} $free_spans(M6) {
    dict for {x spans_y} $free_spans(M7) {
        if {[open_at $spans_x $x] && [open_at $spans_y $y]} { incr sites }
    }
}
puts "M6-M7 free_crossings $sites"

# TRACKS KEPT FREE FOR THE TOP
# FREE_TRACKS_FILE receives the M6 and M7 tracks free over the whole box, one a line. RESERVED_TRACKS names
# such a list, every track of which must still be free here.
set reserved_layers {M6 M7}
if {[info exists ::env(FREE_TRACKS_FILE)]} {
    set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : $odb_file}]
    set output [open $::env(FREE_TRACKS_FILE) w]
    puts $output "# Generated by scripts/keepout_tracks.tcl from $source"
    foreach name $reserved_layers {
        set axis [lindex [layer_frame $name] 0]
        set tracks [expr {[dict exists $free_tracks $name] ? [dict get $free_tracks $name] : {}}]
        foreach track $tracks { puts $output "$name $axis [microns $track]" }
        puts "FREE TRACKS $name [llength $tracks] written to $::env(FREE_TRACKS_FILE)"
    }
    close $output
}

set taken_tracks 0
if {[info exists ::env(RESERVED_TRACKS)]} {
    set reserved {}
    set input [open $::env(RESERVED_TRACKS)]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^(M\d+) ([xy]) (-?\d+\.\d+)$} $line -> name axis value] || $name ni $reserved_layers
                || $axis ne [lindex [layer_frame $name] 0]} {
            puts "FAIL reserved tracks: unread line '$line' in $::env(RESERVED_TRACKS)"
            exit 1
        }
        dict lappend reserved $name [expr {round($value * $dbu)}]
    }
    close $input
    foreach name $reserved_layers {
        lassign [layer_frame $name] axis reach along_low along_high cross_low cross_high
        set tracks [expr {[dict exists $reserved $name] ? [dict get $reserved $name] : {}}]
        if {![llength $tracks]} {
            puts "FAIL reserved tracks $name: none listed in $::env(RESERVED_TRACKS)"
            exit 1
        }
        set cover [cover_tracks $name $tracks]
        set taken 0
        foreach track $tracks {
            if {$track < $cross_low || $track > $cross_high} {
                puts "FAIL reserved track $name $axis [microns $track]: not over the keep-out"
                incr taken
                continue
            }
            if {![dict exists $cover $track]} continue
            set users [lsort -unique [lmap span [dict get $cover $track] { format "%s (%s)" [lindex $span 2] [lindex $span 3] }]]
            puts "FAIL reserved track $name $axis [microns $track]: [join $users ", "]"
            incr taken
        }
        set verdict [expr {$taken ? "FAIL" : "PASS"}]
        puts "$verdict reserved tracks $name: [expr {[llength $tracks] - $taken}] of [llength $tracks] still free over the keep-out"
        incr taken_tracks $taken
    }
}

if {[llength $low]} {
    puts "FAIL M1-M5 wires in the keep-out: [lrange [lsort -unique $low] 0 4]"
    exit 1
}
if {$taken_tracks} { exit 1 }
