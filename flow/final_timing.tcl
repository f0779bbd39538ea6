source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

# DESIGN
# Read as the sign-off reads it: parasitics first, so that the port budgets count from the mean
# clock arrival of the extracted design.
read_corners
read_db $flow_dir/6_final.odb
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/6_final.spef }
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)

# REPORTS
set mode [file rootname [file tail $::env(MODE_SDC)]]
set figures [report_timing_corners final_$mode]

# SCAN ENABLE PATHS
if {$mode eq "shift"} {
    set file $report_dir/final_shift_scan_enable.txt
    close [open $file w]
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            tee -quiet -variable text [list report_checks -from [get_ports scan_en] -path_delay $side -scenes $corner -format slack_only]
            if {![regexp -line {^\S+\s+(-?[\d.]+)\s*$} $text -> slack]} { error "no $check path from scan_en at $corner" }
            dict set figures scan_enable_${check}_${corner}_ps $slack
            report_checks -from [get_ports scan_en] -path_delay $side -scenes $corner -fields {slew cap fanout} >> $file
        }
    }
}
write_figures $report_dir/final_${mode}_figures.txt $figures
