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
}
write_db $::env(OUT_FILE)
