source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

# DESIGN
read_corners
read_db $flow_dir/3_place.odb
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, clocked well ahead of the flops around them,
# so the SRAM clock pins leave the clock net here and join a leaf of the register tree afterwards.
sta::worst_slack_cmd max
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {![sta::is_clock [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]} continue
        lappend macro_clocks [list $iterm $net]
    }
}
if {![llength $macro_clocks]} { error "no SRAM clock pins found" }

set root_flops {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    if {[dict exists $root_flops [$net getName]]} continue
    set flops {}
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [list $inst [[$sink getMTerm] getName]] }
    }
    if {![llength $flops]} { error "no ungated flop shares [$net getName] with the SRAMs" }
    dict set root_flops [$net getName] $flops
}
foreach entry $macro_clocks { [lindex $entry 0] disconnect }

# CLOCK TREE
# Dummy loads balanced the leaves' loads for about 0.37 mW in release 1.1, more than their skew was worth.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
    -sink_clustering_buffer $cts_leaf_buffer -dont_use_dummy_load -repair_clock_nets

# Each SRAM clock pin loads 25 fF, so every macro gets a buffer of its own, just outside its halo
# on the pin edge. It is fed from the net above the leaf of the nearest ungated flop, because
# the buffer adds about the delay of that leaf buffer.
proc centre {box} { return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] }

proc beside_edge {inst x y margin} {
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $side {
        0 { return [list [expr {[$box xMin] - $margin}] $y] }
        1 { return [list [expr {[$box xMax] + $margin}] $y] }
        2 { return [list $x [expr {[$box yMin] - $margin}]] }
        3 { return [list $x [expr {[$box yMax] + $margin}]] }
    }
}

set macro_pins {}
foreach entry $macro_clocks {
    lassign $entry iterm net
    dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {round(($macro_halo + 0.5) * $dbu)}]
set handle [open $report_dir/cts_macro_clocks.txt w]
set index 0
dict for {name entries} $macro_pins {
    set pin_x 0
    set pin_y 0
    foreach entry $entries {
        lassign [centre [[lindex $entry 0] getBBox]] x y
        incr pin_x [expr {$x / [llength $entries]}]
        incr pin_y [expr {$y / [llength $entries]}]
    }
    set net [lindex $entries 0 1]
    set best {}
    foreach flop [dict get $root_flops [$net getName]] {
        lassign $flop inst pin
        lassign [centre [$inst getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst $pin] }
    }
    lassign $best distance inst pin
    set leaf [[$inst findITerm $pin] getNet]
    set feed $leaf
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set feed [[[$driver getInst] findITerm A] getNet]
    }
    set loads {}
    foreach entry $entries {
        set macro_pin [lindex $entry 0]
        $macro_pin connect $feed
        lappend loads [sta::find_pin "$name/[[$macro_pin getMTerm] getName]"]
    }
    lassign [beside_edge [[lindex $entries 0 0] getInst] $pin_x $pin_y $margin] x y
    set net_option [expr {[llength $loads] > 1 ? [list -net [$feed getName]] : {}}]
    insert_buffer -buffer_cell $macro_clock_buffer {*}$net_option -load_pins $loads \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
        -buffer_name macro_clock_buffer_$index -net_name macro_clock_$index
    puts $handle "$name [$feed getName] above [$inst getName], [format %.1f [expr {$distance / $dbu}]] um from the pins"
    incr index
}
close $handle

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# CLOCK SLEW
# The register tree's inner nodes also drive ungated flops and the SRAM clock buffers directly, and
# the builder sizes them for the buffers below. Release 1.1's worst clock pin hung on such a node
# (54.3 ps at TT, limit 60), and with smaller tree buffers it reached 60 ps in run G1. A tree buffer
# whose loads see more than the target at SS is made one size larger, until none does.
set resized_clock_buffers 0
for {set round 0} {$round < 6} {incr round} {
    set drivers {}
    foreach inst [get_cells -quiet {clkbuf_* delaybuf_*}] {
        set size [lsearch -exact $clock_buffer_sizes [get_property $inst ref_name]]
        if {$size < 0 || $size == [llength $clock_buffer_sizes] - 1} continue
        set output [get_pins -of_objects $inst -filter "direction==output"]
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
        set worst [tcl::mathfunc::max 0 {*}[lmap load $loads { get_property $load slew_max_rise }]]
        if {$worst > $clock_slew_target} { dict set drivers [get_full_name $inst] [lindex $clock_buffer_sizes [expr {$size + 1}]] }
    }
    if {![dict size $drivers]} break
    dict for {name master} $drivers {
        replace_cell [get_cells $name] [lindex [get_lib_cells $master] 0]
        incr resized_clock_buffers
    }
    estimate_parasitics -placement
}
puts "clock buffers made larger: $resized_clock_buffers"
report_clock_tree $report_dir/cts_clock_before_repair.txt
write_db $flow_dir/4_1_tree.odb
set before [report_timing_corners cts_before_repair]

# REPAIR
free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
free_scan_enable
foreach pattern $hold_dont_use { set_dont_use [get_lib_cells $pattern] }
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
foreach pattern $hold_dont_use { unset_dont_use [get_lib_cells $pattern] }
hold_scan_enable
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_tree $report_dir/cts_clock.txt
set figures [design_figures]
dict set figures clock_buffers [count_cells {^(clkbuf|delaybuf|macro_clock_buffer)}]
dict set figures hold_buffers [count_cells {^hold\d+$}]
dict set figures delay_cells [count_masters {^HB}]
dict set figures resized_clock_buffers $resized_clock_buffers
dict set figures electrical_violations [report_electrical $report_dir/cts_electrical.txt]
dict set figures before_repair_setup_wns_slow_ps [dict get $before setup_wns_slow_ps]
dict set figures before_repair_hold_wns_fast_ps [dict get $before hold_wns_fast_ps]
set figures [dict merge $figures [report_timing_corners cts_timing]]
write_figures $report_dir/cts_figures.txt $figures
if {[dict get $figures slvt_pct] > $slvt_max_pct} { puts "WARNING: SLVT is [dict get $figures slvt_pct]% of cells" }

write_db $flow_dir/4_cts.odb
