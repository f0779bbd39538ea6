source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/keepout.tcl
source [file dirname [info script]]/short_edges.tcl

# DESIGN
# The parasitics come before the constraints, because the port budgets count from the mean clock
# arrival that the constraints measure when they are read. Read the other way round, the budgets
# counted from another register and put rst_n's hold at FF 3 ps above the sign-off's (run F3a).
read_corners
read_db $flow_dir/5_route.odb
foreach corner {slow fast} { read_spef -corner $corner $flow_dir/5_route.spef }
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# A net keeps its wires only while its pins, their cells and their places stay as routed.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

set routed {}
foreach net [signal_nets] { dict set routed [$net getName] [net_pins $net] }
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set before [report_timing_corners eco_before]
set before_electrical [report_electrical $report_dir/eco_before_electrical.txt]
set cells_before [dict get [design_figures] cells]

# PINS INSIDE THE DIE
# A pin that crosses the die's edge moves inward by its overshoot, keeping its size and layer, and its
# net is routed again. The floorplan places every pin inside, so this finds nothing on a fresh build.
set die [$block getDieArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set moved_nets {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set dx [expr {max(0, [$die xMin] - [$box xMin]) - max(0, [$box xMax] - [$die xMax])}]
            set dy [expr {max(0, [$die yMin] - [$box yMin]) - max(0, [$box yMax] - [$die yMax])}]
            if {$dx == 0 && $dy == 0} continue
            set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + $dx / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + $dy / $dbu}]]
            set size [list [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
            set layer [[$box getTechLayer] getName]
            puts "pin [$bterm getName] moves by [expr {$dx / $dbu}] [expr {$dy / $dbu}] um to $center on $layer"
            place_pin -pin_name [$bterm getName] -layer $layer -location $center -pin_size $size
            dict set moved_nets [[$bterm getNet] getName] 1
            break
        }
    }
}

# PORT BUFFERS
# The placement gave every port its buffer; any port that has lost it since gets one here.
set port_buffers [buffer_ports $port_buffer [clock_ports]]
puts "port buffers added: $port_buffers"

proc buffer_hold_leftovers {} {
    set added 0
    for {set round 0} {$round < $::hold_rounds} {incr round} {
        tee -quiet -variable text [list report_checks -path_delay min -scenes fast -slack_max $::eco_hold_margin \
            -group_path_count 1000 -format end]
        set pins {}
        foreach {line name slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \(} $text] {
            if {$slack < $::eco_hold_margin} { lappend pins [sta::find_pin $name] }
        }
        if {![llength $pins]} break
        foreach pin $pins {
            insert_buffer -buffer_cell $::hold_buffer -load_pins [list $pin] -buffer_name hold_leftover -net_name hold_leftover_net
            incr added
        }
    }
    return $added
}

# REPAIR
cover_keepout
remove_fillers
global_route -start_incremental

# CLOCK PINS
# The tree builder can hang an ungated flop on an inner node of the tree, 50 um from the node's buffer:
# in run H1 one such flop beside an SRAM had 77.8 ps of clock slew at TT at sign-off, over the limit
# of 60. It can also clock a register on a port path far from the mean arrival that the port budgets
# count from: in run H1 a scan chain's last flop was 60.4 ps early at SS, over the limit of 44.4.
# While the routed parasitics are still the ones read, each register clock pin whose slew at SS is
# above the target gets a leaf buffer next to it, shared with the other such pins of its net within
# 10 um, and each port register clocked early by more than the target at SS or at FF gets a leaf
# buffer in front of its clock pin, one a round. A port register clocked late is reported only, since
# no buffer makes a clock earlier.
proc register_clock_pins {} {
    set pins [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        dict set pins [string range $name 0 [expr {[string last / $name] - 1}]] $pin
    }
    return $pins
}

# Registers on a path from or to a data port, with the scan enable free so that both modes count.
proc port_register_pins {} {
    set registers [register_clock_pins]
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in [concat [clock_ports] scan_en]} continue
        lappend ports $port
    }
    free_scan_enable
    set found [dict create]
    foreach {direction count} {-from 1 -to 1000} {
        foreach path_end [find_timing_paths $direction $ports -path_delay max -group_path_count 1000000 \
                -endpoint_path_count $count -unique_paths_to_endpoint] {
            set pins [[$path_end path] pins]
            foreach pin [list [lindex $pins 0] [lindex $pins end]] {
                set name [get_full_name $pin]
                set inst [string range $name 0 [expr {[string last / $name] - 1}]]
                if {[dict exists $registers $inst]} { dict set found $inst [dict get $registers $inst] }
            }
        }
    }
    hold_scan_enable

    # The func constraints leave the scan ports unconstrained, so the chains' ends are found in the netlist,
    # through port buffers and inverters.
    foreach bterm [$::block getBTerms] {
        set port [$bterm getName]
        if {[string match scan_in* $port]} {
            set forward 1
        } elseif {[string match scan_out* $port]} {
            set forward 0
        } else {
            continue
        }
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set name [string map {\\ {}} [$inst getName]]
                    if {[dict exists $registers $name]} {
                        dict set found $name [dict get $registers $name]
                        continue
                    }
                    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
                    foreach other [$inst getITerms] {
                        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next [$other getNet] }
                    }
                }
            }
            set nets $next
        }
    }
    if {![dict size $found]} { error "no register on a port path" }
    return [dict values $found]
}

proc clock_pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# The flops' clock pins above the slew target, in groups of one net within 10 um of the first. The
# SRAMs' clock pins have buffers of their own (flow/cts.tcl).
proc buffer_slow_clock_pins {} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
        if {[get_property $pin slew_max_rise] <= $::eco_clock_slew_target} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend groups $net $pin
    }
    set added 0
    dict for {net pins} $groups {
        while {[llength $pins]} {
            lassign [clock_pin_xy [lindex $pins 0]] x0 y0
            set near {}
            set rest {}
            foreach pin $pins {
                lassign [clock_pin_xy $pin] x y
                if {abs($x - $x0) + abs($y - $y0) <= 10.0} { lappend near $pin } else { lappend rest $pin }
            }
            set x [expr {([tcl::mathop::+ {*}[lmap pin $near { lindex [clock_pin_xy $pin] 0 }]]) / [llength $near]}]
            set y [expr {([tcl::mathop::+ {*}[lmap pin $near { lindex [clock_pin_xy $pin] 1 }]]) / [llength $near]}]
            puts "clock pins over [format %.0f $::eco_clock_slew_target] ps at SS on $net: [lmap pin $near { format "%s %.1f" [get_full_name $pin] [get_property $pin slew_max_rise] }]"
            set net_option [expr {[llength $near] > 1 ? [list -net $net] : {}}]
            insert_buffer -buffer_cell $::clock_pin_buffer {*}$net_option -load_pins $near -location [list $x $y] \
                -buffer_name clock_pin_buffer -net_name clock_pin_net
            incr added
            set pins $rest
        }
    }
    return $added
}

# Each pin's offset from the mean arrival that the port budgets count from, at SS and at FF. The mean comes
# without the late (SS) or early (FF) derate that a pin's arrival in this session carries, so every arrival
# is scaled by the mean over the mean of all register clock pins' arrivals first. In run H1 this put a
# scan chain's last flop 60 ps early at SS, where the sign-off found 60.5 ps.
proc clock_offsets {pins} {
    set late 0.0
    set early 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        incr count
    }
    set mean_slow [mean_clock_arrival clk slow]
    set mean_fast [mean_clock_arrival clk fast]
    set scale_slow [expr {$mean_slow / ($late / $count)}]
    set scale_fast [expr {$mean_fast / ($early / $count)}]
    set offsets {}
    foreach pin $pins {
        lappend offsets [list $pin [expr {[get_property $pin arrival_max_rise] * $scale_slow - $mean_slow}] \
            [expr {[get_property $pin arrival_min_rise] * $scale_fast - $mean_fast}]]
    }
    return $offsets
}

proc balance_port_registers {pins} {
    set added 0
    for {set round 0} {$round < $::clock_pin_rounds} {incr round} {
        set early {}
        foreach offset [clock_offsets $pins] {
            lassign $offset pin slow fast
            if {$slow < -$::port_skew_target || $fast < -$::port_skew_target} {
                puts "port register clocked early: [get_full_name $pin] [format "%.1f ps at SS, %.1f ps at FF" $slow $fast]"
                lappend early $pin
            }
        }
        if {![llength $early]} break
        foreach pin $early {
            insert_buffer -buffer_cell $::clock_pin_buffer -load_pins [list $pin] -location [clock_pin_xy $pin] \
                -buffer_name port_clock_buffer -net_name port_clock_net
            incr added
        }
    }
    return $added
}

proc port_register_figures {pins prefix} {
    set worst_slow 0.0
    set worst_fast 0.0
    foreach offset [clock_offsets $pins] {
        lassign $offset pin slow fast
        if {abs($slow) > abs($worst_slow)} { set worst_slow $slow }
        if {abs($fast) > abs($worst_fast)} { set worst_fast $fast }
        if {$slow > $::port_skew_target || $fast > $::port_skew_target} {
            puts "WARNING: port register clocked late: [get_full_name $pin] [format "%.1f ps at SS, %.1f ps at FF" $slow $fast]"
        }
    }
    set worst_slew 0.0
    set worst_pin {}
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
    }
    puts "worst clock-pin slew at SS: [format %.1f $worst_slew] ps at $worst_pin"
    return [list ${prefix}_port_skew_slow_ps [format %.2f $worst_slow] ${prefix}_port_skew_fast_ps [format %.2f $worst_fast] \
        ${prefix}_clock_pin_slew_slow_ps [format %.2f $worst_slew]]
}

set port_register_pins [port_register_pins]
puts "port registers: [llength $port_register_pins]"
set clock_figures [port_register_figures $port_register_pins before]
set slow_clock_pin_buffers [buffer_slow_clock_pins]
puts "leaf buffers at slow clock pins: $slow_clock_pin_buffers"
set port_clock_buffers [balance_port_registers $port_register_pins]
puts "clock buffers at early port registers: $port_clock_buffers"
set clock_figures [dict merge $clock_figures [port_register_figures $port_register_pins after]]
puts "clock pins: $clock_figures"

# HOLD ON THE EXTRACTED WIRES
# The repair below judges hold on estimated wires once it has changed a net, and it can take an
# endpoint that the extracted wires put inside the margin for one outside it: in run H1 an SRAM
# address pin at 3.7 ps before the ECO (3.2 ps after) got no buffer. While the routed parasitics
# are still the ones read, each endpoint inside the margin gets a buffer at its pin first. The
# incremental global route has started, so the nets that this splits get guides.
set extracted_hold_buffers [buffer_hold_leftovers]
puts "hold buffers on the extracted wires: $extracted_hold_buffers"

free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin -repair_tns $route_repair_tns -verbose
free_scan_enable
foreach pattern $hold_dont_use { set_dont_use [get_lib_cells $pattern] }
repair_timing -hold -hold_margin $eco_hold_margin
foreach pattern $hold_dont_use { unset_dont_use [get_lib_cells $pattern] }
hold_scan_enable

# HOLD LEFTOVERS
# repair_timing -hold gives up on a few endpoints (RSZ-0064), chiefly port registers clocked
# 40 ps after the mean arrival that the port budgets count from. Each endpoint still inside the
# margin gets one more RVT buffer at its data pin in every round.
set leftover_buffers [buffer_hold_leftovers]
# Cells that the repair left as they were stay where they are routed: only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
if {[catch { detailed_placement } message]} {
    puts "WARNING: detailed placement with unchanged cells locked failed ($message); every cell may move"
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set locked {}
    detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# TOUCHED NETS
# A hold repair that tries a buffer and takes it back leaves the net's pins as they were but drops
# its wires, so a net without wires counts as touched too.
# A net that the detailed route left with a marker loses its wires too, so that it gets a new guide.
set marker_nets {}
if {[file exists $report_dir/route_drc.rpt]} {
    set handle [open $report_dir/route_drc.rpt]
    foreach {line name} [regexp -all -inline {net:(\S+)} [read $handle]] { dict set marker_nets $name 1 }
    close $handle
}
puts "nets with router markers, routed again: [dict keys $marker_nets]"
set touched 0
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $marker_nets $name]} { dict set moved_nets $name 1 }
    set wired [expr {[$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2}]
    if {$wired && [dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net] && ![dict exists $moved_nets $name]} continue
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
global_connect

# CLOCK ROUTING RULES
# The clock tree's nets carry a double-spacing rule. The router, started on a routed database, holds
# the finished clock wires beside their drivers' pins to that rule against the M1 and M2 rails and
# reports 770 spacing markers that no pass removes (run E2). The rule is dropped before the ECO
# route, since the finished wires already meet the default rules; the clock nets that the ECO's clock
# buffers make are routed to the default rules too.
set clock_rules 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr clock_rules
}
puts "nets without their routing rule: $clock_rules"

# DETAILED ROUTE
# A rerouted block can stop with DRT-1231 on a pin that has no access point on an untouched net,
# so those nets lose their wires too and the router runs once more.
set drc_file $report_dir/eco_drc.rpt
set route_args [list -output_drc $drc_file -droute_end_iter 64 -verbose 1 {*}$via_in_pin_args]
cover_via_pads
cover_pin_notches
if {$touched} {
    if {[catch { tee -variable route_log [list detailed_route {*}$route_args] } message]} {
        if {![info exists route_log]} { set route_log "" }
        set stuck [lsort -unique [regexp -all -inline -line {DRT-1231.*$} "$route_log\n$message"]]
        # The message names a pin ("Pin INST/PIN does not have access point"); its net loses its wires.
        set names {}
        foreach line $stuck {
            if {![regexp {Pin\s+(\S+)\s+does not have access point} $line -> pin_name]} continue
            set iterm [$block findITerm [string map {\\ {}} $pin_name]]
            if {$iterm eq "NULL"} { set iterm [$block findITerm $pin_name] }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
        }
        set names [lsort -unique $names]
        if {![llength $names]} { error $message }
        foreach name $names {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        detailed_route {*}$route_args
    }
}
set markers 0
if {$touched && [file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
}
set open_nets [unrouted_nets]
if {$open_nets} { error "$open_nets signal nets have no wires after the ECO route" }
uncover_keepout
uncover_via_pads
uncover_pin_notches

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# CHECKPOINT
write_db $flow_dir/5_eco.odb
write_def $flow_dir/5_eco.def

# REPORTS
extract_design $flow_dir/5_eco.spef
set figures [design_figures]
dict set figures eco_touched_nets $touched
dict set figures eco_added_cells [expr {[dict get $figures cells] - $cells_before}]
dict set figures router_drc_markers $markers
dict set figures hold_buffers [count_cells {^hold\d+$}]
dict set figures hold_leftover_buffers $leftover_buffers
dict set figures hold_extracted_buffers $extracted_hold_buffers
dict set figures slow_clock_pin_buffers $slow_clock_pin_buffers
dict set figures port_clock_buffers $port_clock_buffers
set figures [dict merge $figures $clock_figures]
dict set figures port_buffers $port_buffers
dict set figures electrical_violations_before $before_electrical
dict set figures electrical_violations [report_electrical $report_dir/eco_electrical.txt]
dict for {key value} $before { dict set figures before_$key $value }
set figures [dict merge $figures [report_timing_corners eco_timing]]
write_figures $report_dir/eco_figures.txt $figures
# Markers left here are the sign-off's routing check to judge; the flow goes on to the final views.
if {$markers} { puts "WARNING: the ECO route left $markers DRC markers, listed in $drc_file" }
