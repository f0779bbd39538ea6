source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

# DESIGN
read_kit
read_db $flow_dir/2_floorplan.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# SCAN FLOPS
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan flops: [replace_scan_flops $scan_enable]"

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
stitch_scan_chains $scan_chains $flow_dir/scan_chains.txt
global_connect
write_db $flow_dir/3_1_gplace.odb

# PORT BUFFERS
# The clock port is left to the tree, whose root buffer is its only load.
puts "port buffers: [buffer_ports $port_buffer [clock_ports]]"

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# CONGESTION ESTIMATE
tee -quiet -variable route_log [list global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $report_dir/place_congestion.rpt]
set handle [open $report_dir/place_route_estimate.txt w]
puts $handle $route_log
close $handle
set overflow [regexp -all -inline -line {^Total\s.*$} $route_log]
estimate_parasitics -global_routing

# CHECKS
tee -quiet -variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
if {[string trim $unconstrained] ne ""} { error "timing setup:\n$unconstrained" }
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
}

# REPORTS
set timing_report $report_dir/place_timing.txt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_worst_slack -min >> $timing_report
report_checks -path_delay max -group_path_count 5 -format end >> $timing_report
report_checks -path_delay max -fields {slew cap input_pins fanout} >> $timing_report
report_checks -path_delay min >> $timing_report
set figures [design_figures]
set handle [open $report_dir/place_figures.txt w]
dict for {key value} $figures { puts $handle "$key $value" }
puts $handle "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $handle "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $handle "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $handle "route_estimate_total $overflow"
close $handle
if {[dict get $figures slvt_pct] > $slvt_max_pct} { puts "WARNING: SLVT is [dict get $figures slvt_pct]% of cells" }

write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def

# PICTURE
proc microns {box} { return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }] }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set boxes_file $report_dir/place_boxes.txt
set handle [open $boxes_file w]
puts $handle "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
    set kind [expr {[$inst isBlock] ? "macro" : [string match SDFH* [[$inst getMaster] getName]] ? "flop" : "cell"}]
    puts $handle "$kind [microns [$inst getBBox]]"
}
foreach blockage [$block getBlockages] { puts $handle "keepout [microns [$blockage getBBox]]" }
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { puts $handle "pin [microns [$bterm getBBox]]" }
}
close $handle
exec $::env(PYTHON_EXE) [file dirname [info script]]/picture.py $boxes_file $report_dir/place.png
