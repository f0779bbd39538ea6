source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/keepout.tcl

# DESIGN
read_built_design $flow_dir/4_cts.odb $::env(SDC_FILE)
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# GLOBAL ROUTE
cover_keepout
# Without -allow_congestion the router stops with an error on overflow it cannot remove.
tee -variable route_log [list global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $report_dir/route_congestion.rpt]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> route_usage route_overflow]} {
    error "no congestion report in the global route log"
}
if {$route_overflow != 0} { error "global route left an overflow of $route_overflow" }

# REPAIR ON ROUTED WIRES
estimate_parasitics -global_routing
free_scan_enable
repair_design
hold_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns $route_repair_tns -verbose
free_scan_enable
foreach pattern $hold_dont_use { set_dont_use [get_lib_cells $pattern] }
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
foreach pattern $hold_dont_use { unset_dont_use [get_lib_cells $pattern] }
hold_scan_enable
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
set global_figures [report_timing_corners route_global]
write_db $flow_dir/5_1_global.odb

# REPORTS
set figures [design_figures]
dict set figures global_route_usage_pct $route_usage
dict set figures global_route_overflow $route_overflow
dict set figures hold_buffers [count_cells {^hold\d+$}]
dict set figures delay_cells [count_masters {^HB}]
dict set figures electrical_violations [report_electrical $report_dir/route_global_electrical.txt]
set figures [dict merge $figures $global_figures]
write_figures $report_dir/route_global_figures.txt $figures

