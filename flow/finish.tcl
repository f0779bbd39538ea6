source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

# DESIGN
read_built_design $flow_dir/5_eco.odb $::env(SDC_FILE)
set block [ord::get_db_block]

# CHECKS
check_placement -verbose
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
}
set open_nets [unrouted_nets]
if {$open_nets} { error "$open_nets signal nets have no wires" }

# VIEWS
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog -remove_cells $physical_cells $flow_dir/6_final.v
extract_design $flow_dir/6_final.spef

# REPORTS
report_clock_tree $report_dir/finish_clock.txt
report_cell_usage -file $report_dir/finish_cell_usage.txt
set figures [design_figures]
dict set figures clock_buffers [count_cells {^(clkbuf|delaybuf|macro_clock_buffer)}]
dict set figures hold_buffers [count_cells {^hold\d+$}]
dict set figures electrical_violations [report_electrical $report_dir/finish_electrical.txt]
set figures [dict merge $figures [report_timing_corners finish_timing]]
write_figures $report_dir/finish_figures.txt $figures
if {[dict get $figures slvt_pct] > $slvt_max_pct} { puts "WARNING: SLVT is [dict get $figures slvt_pct]% of cells" }
