source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/keepout.tcl
source [file dirname [info script]]/short_edges.tcl

# DESIGN
# The global route's guides are kept in its checkpoint, so the detailed router starts from them.
read_built_design $flow_dir/5_1_global.odb $::env(SDC_FILE)
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set global_figures {}
foreach {key value} [read_figures $report_dir/route_global_figures.txt] {
    if {[regexp {^(setup|hold)_} $key] || [regexp {^global_route} $key]} { dict set global_figures $key $value }
}

# DETAILED ROUTE
set drc_file $report_dir/route_drc.rpt
cover_via_pads
cover_pin_notches
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1 {*}$via_in_pin_args
set markers 0
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
}

set open_nets [unrouted_nets]
if {$open_nets} { error "$open_nets signal nets have no wires after detailed route" }
uncover_keepout
uncover_via_pads
uncover_pin_notches
# Detailed routing takes most of the stage, so its result is kept before anything else can stop the run.
write_db $flow_dir/5_2_detailed.odb

# ANTENNAS
# The technology LEF has no antenna rules, so the check is run and reported but finds nothing to judge.
check_antennas -report_file $report_dir/route_antennas.txt

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# CHECKPOINT
# Written before extraction, which drops the router's patches.
write_db $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

# REPORTS
extract_design $flow_dir/5_route.spef
report_clock_tree $report_dir/route_clock.txt
set figures [design_figures]
dict set figures router_drc_markers $markers
dict set figures hold_buffers [count_cells {^hold\d+$}]
dict set figures electrical_violations [report_electrical $report_dir/route_electrical.txt]
dict for {key value} $global_figures {
    if {[string match global_* $key]} { dict set figures $key $value } else { dict set figures global_$key $value }
}
set figures [dict merge $figures [report_timing_corners route_timing]]
write_figures $report_dir/route_figures.txt $figures
if {[dict get $figures slvt_pct] > $slvt_max_pct} { puts "WARNING: SLVT is [dict get $figures slvt_pct]% of cells" }
# Markers left here go to the ECO stage's router and then to the sign-off's routing check.
if {$markers} { puts "WARNING: detailed route left $markers DRC markers, listed in $drc_file" }
