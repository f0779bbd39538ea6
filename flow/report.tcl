source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

# DESIGN
read_built_design $::env(ODB_FILE) $::env(MODE_SDC)
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef_file ne ""} {
    foreach corner {slow fast} { read_spef -corner $corner $spef_file }
} else {
    estimate_parasitics -placement
}

# REPORTS
set mode [file rootname [file tail $::env(MODE_SDC)]]
set prefix $::env(STAGE)_$mode
write_figures $report_dir/${prefix}_figures.txt [report_timing_corners $prefix]
