source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

# Clock arrival at every register's clock pin in func, late at SS and early at FF, on the
# database's own parasitics.
read_corners
read_db $::env(ODB_FILE)
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF_FILE) }
set ::clock_tree_built 1
read_constraints constraints/func.sdc

set handle [open $::env(OUT_FILE) w]
puts $handle "# clock pin, arrival late at SS (ps), arrival early at FF (ps)"
set lines {}
foreach pin [all_registers -clock_pins] {
    lappend lines [format "%s %.2f %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts $handle [join [lsort $lines] \n]
close $handle
