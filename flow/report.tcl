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

# SCAN ENABLE PATHS
# Shift mode times the scan enable as data, so its worst paths to the scan flops and clock gates are kept.
if {$mode eq "shift"} {
    set figures {}
    set file $report_dir/${prefix}_scan_enable.txt
    set handle [open $file w]
    close $handle
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            tee -quiet -variable text [list report_checks -from [get_ports scan_en] -path_delay $side -scenes $corner -format slack_only]
            if {![regexp -line {^\S+\s+(-?[\d.]+)\s*$} $text -> slack]} { error "no $check path from scan_en at $corner" }
            dict set figures scan_enable_${check}_${corner}_ps $slack
            report_checks -from [get_ports scan_en] -path_delay $side -scenes $corner -fields {slew cap fanout} >> $file
        }
    }
    write_figures $report_dir/${prefix}_scan_enable_figures.txt $figures
}
