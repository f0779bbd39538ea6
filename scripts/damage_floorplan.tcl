source [file dirname [info script]]/../flow/load.tcl

read_kit
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(DAMAGE) {
    macro {
        # LB3 goes into the middle of the keep-out.
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [regexp {3\D*$} [$inst getName]]} {
                set x [expr {round($die_width * [lindex $keepout_center 0] * $dbu)}]
                set y [expr {round($die_height * [lindex $keepout_center 1] * $dbu)}]
                $inst setPlacementStatus PLACED
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                puts "moved [$inst getName]"
            }
        }
    }
    pin {
        # One reference input goes to the east edge.
        place_pin -pin_name {s_ref_tdata[0]} -layer [dict get $pin_layers horizontal] \
            -location [list $die_width [expr {$die_height / 2 + 3}]] -pin_size {0.4 0.048} -force_to_die_boundary
    }
    wire {
        # A signal wire on M3 across the keep-out, going on up to M8.
        set tech [ord::get_db_tech]
        set net [odb::dbNet_create $block damage_wire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set x0 [expr {round(($die_width * [lindex $keepout_center 0] - $keepout_size) * $dbu)}]
        set x1 [expr {round(($die_width * [lindex $keepout_center 0] + $keepout_size) * $dbu)}]
        set y [expr {round($die_height * [lindex $keepout_center 1] * $dbu)}]
        $encoder newPath [$tech findLayer M3] ROUTED
        $encoder addPoint $x0 $y
        $encoder addPoint $x1 $y
        $encoder newPath [$tech findLayer M8] ROUTED
        $encoder addPoint $x1 $y
        $encoder addPoint $x1 [expr {$y + 10 * $dbu}]
        $encoder end
        puts "added [$net getName]"
    }
    hold {
        # HOLD_CELLS unplaced hold buffers, named as the hold repair names them.
        set master [[ord::get_db] findMaster $hold_buffer]
        for {set added 0} {$added < $::env(HOLD_CELLS)} {incr added} {
            set name hold[expr {900000 + $added}]
            if {[odb::dbInst_create $block $master $name] eq "NULL"} { error "$name exists already" }
        }
        puts "added $added [$master getName] named hold900000 and up"
    }
    track {
        # A signal wire on M6 across the keep-out, on the middle one of the M6 tracks listed in TRACKS_FILE.
        set input [open $::env(TRACKS_FILE)]
        set tracks [regexp -all -inline -line {^M6 y \S+$} [read $input]]
        close $input
        if {![llength $tracks]} { error "no M6 tracks in $::env(TRACKS_FILE)" }
        set y [expr {round([lindex $tracks [expr {[llength $tracks] / 2}] 2] * $dbu)}]
        set x0 [expr {round(($die_width * [lindex $keepout_center 0] - $keepout_size) * $dbu)}]
        set x1 [expr {round(($die_width * [lindex $keepout_center 0] + $keepout_size) * $dbu)}]
        set tech [ord::get_db_tech]
        set net [odb::dbNet_create $block damage_track]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [$tech findLayer M6] ROUTED
        $encoder addPoint $x0 $y
        $encoder addPoint $x1 $y
        $encoder end
        puts "added [$net getName] on M6 at y [expr {double($y) / $dbu}] um"
    }
}
write_db $::env(OUT_FILE)
