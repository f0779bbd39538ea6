source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# DESIGN
# Release 1.0's finished database with its own parasitics, read before the constraints as in the
# release's ECO stage, so that the port budgets count from the same mean clock arrival.
read_corners
read_db $::env(START_ODB)
foreach corner {slow fast} { read_spef -corner $corner $::env(START_SPEF) }
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# RELEASE 1.0 AS IT STANDS
# Cells of the release keep their places and masters: repairs may only add cells.
proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
    }
    return [lsort $pins]
}

remove_fillers
set routed {}
foreach net [signal_nets] { dict set routed [$net getName] [net_pins $net] }
set release_cells {}
foreach inst [$block getInsts] { lappend release_cells [$inst getName] }
set cells_before [dict get [design_figures] cells]
set before [report_timing_corners line_count_before]
global_route -start_incremental

# NAMES AND CELLS
proc escaped {name} { return [string map {[ \\[ ] \\]} $name] }
proc register {name} {
    set inst [$::block findInst [escaped $name]]
    if {$inst eq "NULL"} { error "register $name not found" }
    return $inst
}
proc point {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New cells start at the centre of the release pins that they join, or of the unit's answer
# registers, and are spread to free sites by the detailed placer.
set new_cells {}
proc new_cell {kind name pins} {
    set master [$::db findMaster $kind]
    if {$master eq "NULL"} { error "no master $kind" }
    set inst [odb::dbInst_create $::block $master $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    lappend ::new_cells $inst
    return $inst
}
proc new_net {name} { return [odb::dbNet_create $::block $name] }
proc output_net {inst} { return [[$inst findITerm Y] getNet] }
# A net never shares its driver's name, since the SPEF reader takes "name:node" for a pin of the instance.
proc gate {kind name inputs} {
    set net [new_net ${name}_out]
    dict set inputs Y $net
    new_cell $kind $name $inputs
    return $net
}

# SIGNAL TAPS
# A register's value is taken from its output or from a copy in its buffer tree, whichever lies
# nearest the new logic, with an inverter where only the other polarity is at hand.
proc register_copies {inst} {
    set copies {}
    set queue [list [list [[$inst findITerm QN] getNet] 0 [point $inst]]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity place
        lappend copies $entry
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} continue
            set output [[$sink findITerm Y] getNet]
            if {$output eq "NULL" || [$output isDoNotTouch]} continue
            lappend queue [list $output [expr {[string match INV* $master] ? !$polarity : $polarity}] [point $sink]]
        }
    }
    return $copies
}
proc tap {register_name polarity place} {
    set best {}
    set other {}
    foreach entry [register_copies [register $register_name]] {
        lassign $entry net copy_polarity copy_place
        set reach [distance $copy_place $place]
        if {$copy_polarity == $polarity} {
            if {![llength $best] || $reach < [lindex $best 1]} { set best [list $net $reach] }
        } elseif {![llength $other] || $reach < [lindex $other 1]} {
            set other [list $net $reach]
        }
    }
    if {[llength $best]} { return [lindex $best 0] }
    set name line_count_tap_[regsub -all {\W+} $register_name _]
    return [gate INVx1_ASAP7_75t_R $name [dict create A [lindex $other 0]]]
}

# The unit's answer registers mark where the count and its readback go.
set answer_place {0 0}
for {set bit 0} {$bit < 24} {incr bit} {
    lassign [point [register "u_config.readback_fields\[$bit\]_reg"]] x y
    set answer_place [list [expr {[lindex $answer_place 0] + $x / 24}] [expr {[lindex $answer_place 1] + $y / 24}]]
}
puts "answer registers centred at $answer_place"

# LINE COUNT REGISTER
# Twenty-four scan flops of the unit's own kind. Each stores the count bit itself, so the netlist
# matches the register of the resynthesized RTL bit for bit.
set flop_master SDFHx1_ASAP7_75t_L
set scan_enable [[[register u_config.answering_reg] findITerm SE] getNet]
set count_true {}
set count_inverted {}
set count_flops {}
for {set bit 0} {$bit < 24} {incr bit} {
    set flop [new_cell $flop_master "u_config.line_count\\\[$bit\\\]_reg" [dict create SE $scan_enable]]
    set inverted [new_net line_count_inverted_$bit]
    [$flop findITerm QN] connect $inverted
    lappend count_inverted $inverted
    lappend count_true [gate INVx1_ASAP7_75t_R line_count_true_$bit [dict create A $inverted]]
    lappend count_flops $flop
}

# STEP AT THE LINE START
# transfer = line_start & advance_kernel, the edge at which the active copies load.
set transfer [gate NOR2x1_ASAP7_75t_R line_count_transfer [dict create \
    A [tap u_stall_control.line_start_reg 0 $answer_place] B [tap u_stall_control.advance_kernel_reg 0 $answer_place]]]

# Carries in groups of four: group k steps when transfer and all lower groups are full.
set group_carry [list $transfer]
for {set group 0} {$group < 5} {incr group} {
    set full [gate AND4x1_ASAP7_75t_R line_count_full_$group [dict create \
        A [lindex $count_true [expr {4 * $group}]] B [lindex $count_true [expr {4 * $group + 1}]] \
        C [lindex $count_true [expr {4 * $group + 2}]] D [lindex $count_true [expr {4 * $group + 3}]]]]
    lappend group_carry [gate AND2x2_ASAP7_75t_R line_count_carry_[expr {$group + 1}] [dict create \
        A [lindex $group_carry end] B $full]]
}

# next = reset ? all ones : count ^ step, with step the carry into the bit.
set reset_inverted [tap u_reset_pipe.reset_control_reg 0 $answer_place]
for {set bit 0} {$bit < 24} {incr bit} {
    set carry [lindex $group_carry [expr {$bit / 4}]]
    set low [expr {$bit - $bit % 4}]
    set lower [lrange $count_true $low [expr {$bit - 1}]]
    switch [llength $lower] {
        0 { set step $carry }
        1 { set step [gate AND2x2_ASAP7_75t_R line_count_step_$bit [dict create A $carry B [lindex $lower 0]]] }
        2 { set step [gate AND3x1_ASAP7_75t_R line_count_step_$bit [dict create A $carry B [lindex $lower 0] C [lindex $lower 1]]] }
        3 { set step [gate AND4x1_ASAP7_75t_R line_count_step_$bit [dict create A $carry B [lindex $lower 0] C [lindex $lower 1] D [lindex $lower 2]]] }
    }
    # XOR with the inverted bit gives the inverted next value, and the NAND with the inverted reset restores it.
    set kept [gate XOR2x1_ASAP7_75t_R line_count_keep_$bit [dict create A [lindex $count_inverted $bit] B $step]]
    set next [gate NAND2x1_ASAP7_75t_R line_count_next_$bit [dict create A $reset_inverted B $kept]]
    [[lindex $count_flops $bit] findITerm D] connect $next
}

# ANSWER SELECT
# select = advance_egress & answering & (request_address[answer_index] == 0x05), the cycle in
# which the answer register loads an answer to LINE_COUNT.
set index_true [list [tap "u_config.answer_index\[0\]_reg" 1 $answer_place] [tap "u_config.answer_index\[1\]_reg" 1 $answer_place]]
set index_inverted [list [tap "u_config.answer_index\[0\]_reg" 0 $answer_place] [tap "u_config.answer_index\[1\]_reg" 0 $answer_place]]
set entries {}
for {set entry 0} {$entry < 4} {incr entry} {
    set address {}
    for {set bit 0} {$bit < 7} {incr bit} { lappend address [tap "u_config.request_address\[$entry\]\[$bit\]_reg" 0 $answer_place] }
    # Address 0x05: bits 0 and 2 set, the rest clear, taken from the inverted outputs.
    set clear [gate AND5x1_ASAP7_75t_R line_count_entry_clear_$entry [dict create \
        A [lindex $address 1] B [lindex $address 3] C [lindex $address 4] D [lindex $address 5] E [lindex $address 6]]]
    set set_bits [gate NOR2x1_ASAP7_75t_R line_count_entry_set_$entry [dict create A [lindex $address 0] B [lindex $address 2]]]
    set index_bits [list [lindex [expr {$entry & 1 ? $index_true : $index_inverted}] 0] [lindex [expr {$entry & 2 ? $index_true : $index_inverted}] 1]]
    lappend entries [gate AND4x1_ASAP7_75t_R line_count_entry_$entry [dict create \
        A [lindex $index_bits 0] B [lindex $index_bits 1] C $clear D $set_bits]]
}
set match [gate OR4x1_ASAP7_75t_R line_count_match [dict create A [lindex $entries 0] B [lindex $entries 1] C [lindex $entries 2] D [lindex $entries 3]]]
set match_inverted [gate INVx1_ASAP7_75t_R line_count_match_inverted [dict create A $match]]
set select_raw [gate NOR3x1_ASAP7_75t_R line_count_select_raw [dict create \
    A [tap u_stall_control.advance_egress_reg 0 $answer_place] B [tap u_config.answering_reg 0 $answer_place] C $match_inverted]]
set select [gate BUFx4_ASAP7_75t_R line_count_select [dict create A $select_raw]]

# ANSWER VALUE
# Every answer register of the value field takes count | old next value in that cycle: the old logic
# answers 0 for an unknown address, so the OR leaves every other answer as it was.
for {set bit 0} {$bit < 24} {incr bit} {
    set answer [register "u_config.readback_fields\[$bit\]_reg"]
    set old [[$answer findITerm D] getNet]
    [$answer findITerm D] disconnect
    set net [gate AO21x1_ASAP7_75t_R line_count_answer_$bit [dict create A1 $select A2 [lindex $count_true $bit] B $old]]
    [$answer findITerm D] connect $net
}

# BAD_ADDRESS
# A command to 0x05 no longer sets status bit 2: the bit keeps its value (or clears in reset)
# where the old logic set it. The command's address is command_data[30:24].
set status [register "u_config.live_status\[2\]_reg"]
set status_place [point $status]
set command {}
for {set bit 24} {$bit < 31} {incr bit} { lappend command [tap "u_ref_ingress.command_data\[$bit\]_reg" 0 $status_place] }
set command_clear [gate AND5x1_ASAP7_75t_R line_count_command_clear [dict create \
    A [lindex $command 1] B [lindex $command 3] C [lindex $command 4] D [lindex $command 5] E [lindex $command 6]]]
set command_set [gate NOR2x1_ASAP7_75t_R line_count_command_set [dict create A [lindex $command 0] B [lindex $command 2]]]
set raise [gate AND4x1_ASAP7_75t_R line_count_status_raise [dict create \
    A [tap u_ref_ingress.command_valid_reg 1 $status_place] B $command_clear C $command_set D [[$status findITerm QN] getNet]]]
set keep [gate INVx1_ASAP7_75t_R line_count_status_keep [dict create A $raise]]
set old [[$status findITerm D] getNet]
[$status findITerm D] disconnect
[$status findITerm D] connect [gate AND2x2_ASAP7_75t_R line_count_status_next [dict create A $old B $keep]]

# INITIAL PLACES
# Each new cell starts at the mean of the pins it joins, release pins fixed, new ones moving, so the
# count gathers between its taps and the answer registers. Clock and scan nets pull nothing.
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1; dict set place [$inst getName] $answer_place }
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            if {[[$iterm getMTerm] getName] in {SE SI}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $is_new [$other_inst getName]]} {
                    lassign [dict get $place [$other_inst getName]] x y
                } else {
                    lassign [pin_place $other] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} { dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# CLOCK LEAF
# The count flops get a leaf buffer of their own, fed from the net above the leaf nearest them,
# so that no leaf of the release carries more pins. That net gains one buffer input.
set flop_place {0 0}
foreach flop $count_flops {
    lassign [dict get $place [$flop getName]] x y
    set flop_place [list [expr {[lindex $flop_place 0] + $x / 24}] [expr {[lindex $flop_place 1] + $y / 24}]]
}
set nearest {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set reach [distance [point $inst] $flop_place]
    if {![llength $nearest] || $reach < [lindex $nearest 1]} { set nearest [list $inst $reach] }
}
set sibling [lindex $nearest 0]
set clock_parent [[$sibling findITerm A] getNet]
set leaf_net [new_net clknet_leaf_line_count_clk_regs]
$leaf_net setSigType CLOCK
set leaf [new_cell [[$sibling getMaster] getName] clkbuf_leaf_line_count_clk_regs [dict create A $clock_parent Y $leaf_net]]
foreach flop $count_flops { [$flop findITerm CLK] connect $leaf_net }
$leaf setLocation [expr {round([lindex $flop_place 0] * $dbu)}] [expr {round([lindex $flop_place 1] * $dbu)}]
$leaf setPlacementStatus PLACED
dict set is_new [$leaf getName] 1
puts "clock leaf: [$leaf getName] ([[$leaf getMaster] getName]) on [$clock_parent getName], beside [$sibling getName]"

# SCAN CHAINS
# Three new flops join each chain, so the chains stay within one flop of each other (five of 643
# and three of 642). Each chain is opened at the link whose two ends lie nearest its three flops.
proc chain_of {iterm} {
    # Follows a scan input back through buffers to the chain's previous stage.
    set net [$iterm getNet]
    while 1 {
        foreach bterm [$net getBTerms] { if {[string match scan_in* [$bterm getName]]} { return [list bterm $bterm] } }
        set driver NULL
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq "NULL"} { error "scan input [[$iterm getInst] getName] has no driver" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} { return [list flop $inst] }
        set net [[$inst findITerm A] getNet]
    }
}
set chains_file $flow_dir/scan_chains.txt
set chain_flops {}
set handle [open $::env(START_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) (\d+)} $line -> chain]} { dict set chain_flops $chain {} ; continue }
    if {[regexp {^\s+(\S+)} $line -> name]} { dict lappend chain_flops $chain $name }
}
close $handle
set order [lsort -real -index 1 [lmap flop $count_flops { list $flop [lindex [dict get $place [$flop getName]] 0] }]]
set order [lmap entry $order { lindex $entry 0 }]
dict for {chain names} $chain_flops {
    set added [lrange $order [expr {3 * $chain}] [expr {3 * $chain + 2}]]
    set added [lsort -command {apply {{a b} { expr {[lindex [dict get $::place [$a getName]] 1] < [lindex [dict get $::place [$b getName]] 1] ? -1 : 1} }}} $added]
    set first [dict get $place [[lindex $added 0] getName]]
    set last [dict get $place [[lindex $added end] getName]]
    set best {}
    foreach name [lrange $names 1 end] {
        set after [$block findInst $name]
        set link [[$after findITerm SI] getNet]
        if {[$link isDoNotTouch]} continue
        set driver NULL
        foreach candidate [$link getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        set cost [expr {[distance [pin_place $driver] $first] + [distance [point $after] $last]}]
        if {![llength $best] || $cost < [lindex $best 1]} { set best [list $after $cost] }
    }
    set after [lindex $best 0]
    set link [[$after findITerm SI] getNet]
    [$after findITerm SI] disconnect
    set previous $link
    foreach flop $added {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    [$after findITerm SI] connect $previous
    puts "chain $chain: [join [lmap flop $added { $flop getName }] {, }] before [$after getName] ([format %.1f [lindex $best 1]] um)"
}

# LEGAL PLACES
# Only new cells move: the release's cells are locked during legalization. A new cell keeps one site
# free on each side, so that it leaves the pins of the release cells beside it reachable.
# The flops' escaped brackets do not survive a pattern, so they are found by a pattern of their own.
set padded [list u_config.line_count*]
foreach inst $new_cells { if {![string match {*\[*} [$inst getName]]} { lappend padded [$inst getName] } }
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "new cells placed: [llength $new_cells]"

# REPAIR
# New nets get placement estimates and every other net its extracted parasitics again. Release cells
# are dont_touch during design and setup repair, so these add buffers on new or changed nets and
# resize new cells only. The release's own endpoints meet the margins on its parasitics, so what
# fails here is the change's.
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $::env(START_SPEF) }
set release_names [lsort $release_cells]
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [lsearch -exact -sorted $release_names [$inst getName]] < 0} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
free_scan_enable
repair_design
hold_scan_enable
repair_timing -setup -setup_margin $setup_margin -verbose
foreach inst $held { $inst setDoNotTouch 0 }

# HOLD
# Each endpoint under the ECO margin at FF, scan inputs included, gets one RVT buffer at its pin in
# every round. Only buffers are added, so no release cell is resized or moved by the hold repair.
proc hold_pins {} {
    free_scan_enable
    tee -quiet -variable text [list report_checks -path_delay min -scenes fast -slack_max $::eco_hold_margin \
        -group_path_count 1000 -format end]
    hold_scan_enable
    set pins {}
    foreach {line name slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[\d.]+) \(} $text] {
        if {$slack < $::eco_hold_margin} { lappend pins [sta::find_pin $name] }
    }
    return $pins
}
proc buffer_hold_pins {pins} {
    foreach pin $pins {
        insert_buffer -buffer_cell $::hold_buffer -load_pins [list $pin] -buffer_name line_count_hold -net_name line_count_hold_out
        incr ::hold_buffers
    }
}
set hold_buffers 0
for {set round 0} {$round < $hold_rounds} {incr round} {
    set pins [hold_pins]
    puts "hold round $round: [llength $pins] endpoints under $eco_hold_margin ps"
    if {![llength $pins]} break
    buffer_hold_pins $pins
}

# Cells placed before a legalization stay where they are: only the cells added since move.
proc legalize {moving} {
    set names [lsort [lmap inst $moving { $inst getName }]]
    set plain [lmap name $names { if {[string match {*\[*} $name]} continue; set name }]
    if {[llength $plain]} { set_placement_padding -instances [get_cells $plain] -left 1 -right 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact -sorted $names [$inst getName]] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}
proc cells_since {names} {
    set added {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact -sorted $names [$inst getName]] < 0} { lappend added $inst }
    }
    return $added
}
legalize [cells_since $release_names]

# ROUTE
# Nets whose pins changed lose their wires and are routed again, with the new nets.
set touched 0
foreach net [signal_nets] {
    set name [$net getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [net_pins $net] && [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr touched
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# WIRES OVER THE NEW CELLS
# A release wire on M1 or M2 across a new cell's pins or its M2 obstruction must move, but the router
# moves a net only along its guides, and an unchanged net has none. In run E4, 314 markers between the
# new flops and such wires stayed through 64 passes. Those nets lose their wires here, so that the
# incremental global route gives them guides.
proc wire_boxes {net} {
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set previous {}
    set layer ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch $op {
            0 - 1 - 2 - 3 {
                set layer [[$decoder getLayer] getName]
                set previous {}
            }
            4 - 5 {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $previous]} {
                    lassign $previous x0 y0
                    lassign $point x1 y1
                    lappend boxes [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                }
                set previous $point
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                lappend boxes [list [[$via getBottomLayer] getName] $x $y $x $y]
                set layer [[$decoder getLayer] getName]
            }
        }
    }
    return $boxes
}
proc clear_wires_over {insts} {
    set margin [expr {round(0.1 * $::dbu)}]
    set bucket_size [expr {round(2.0 * $::dbu)}]
    set buckets {}
    foreach inst $insts {
        set box [$inst getBBox]
        set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set bx [expr {[lindex $grown 0] / $bucket_size}]} {$bx <= [lindex $grown 2] / $bucket_size} {incr bx} {
            for {set by [expr {[lindex $grown 1] / $bucket_size}]} {$by <= [lindex $grown 3] / $bucket_size} {incr by} {
                dict lappend buckets $bx,$by $grown
            }
        }
    }
    set crossing 0
    foreach net [signal_nets] {
        if {[$net getWire] eq "NULL"} continue
        set hit 0
        foreach box [wire_boxes $net] {
            lassign $box layer x0 y0 x1 y1
            if {$layer ni {M1 M2}} continue
            for {set bx [expr {$x0 / $bucket_size}]} {!$hit && $bx <= $x1 / $bucket_size} {incr bx} {
                for {set by [expr {$y0 / $bucket_size}]} {!$hit && $by <= $y1 / $bucket_size} {incr by} {
                    if {![dict exists $buckets $bx,$by]} continue
                    foreach cell [dict get $buckets $bx,$by] {
                        lassign $cell cx0 cy0 cx1 cy1
                        if {$x0 <= $cx1 && $cx0 <= $x1 && $y0 <= $cy1 && $cy0 <= $y1} { set hit 1; break }
                    }
                }
            }
            if {$hit} break
        }
        if {!$hit} continue
        odb::dbWire_destroy [$net getWire]
        incr crossing
    }
    return $crossing
}
set crossing [clear_wires_over [cells_since $release_names]]
incr touched $crossing
puts "nets over new cells routed again: $crossing"
puts "nets to route: $touched"
global_route -end_incremental -congestion_report_file $report_dir/line_count_congestion.rpt
global_connect

# The clock parent and the new leaf are routed without the clock tree's double-spacing rule, as every
# clock net of release 1.0 is: its ECO stage dropped the rule, because the router held the finished
# clock wires at their drivers to it against the M1 and M2 rails and left 770 markers (run E2).
# The router can stop with DRT-1231 on a release pin beside a new cell, whose access point the cell
# took (run E4a): that pin's net loses its wires too and the router starts again.
set drc_file $report_dir/line_count_drc.rpt
set route_attempts 0
proc route_changes {} {
    set route_args [list -output_drc $::drc_file -droute_end_iter 64 -verbose 1]
    while 1 {
        incr ::route_attempts
        if {![catch { tee -variable route_log [list detailed_route {*}$route_args] } message]} break
        if {![info exists route_log]} { set route_log "" }
        set names {}
        foreach {line pin_name} [regexp -all -inline -line {Pin\s+(\S+)\s+does not have access point} "$route_log\n$message"] {
            set iterm [$::block findITerm [string map {\\ {}} $pin_name]]
            if {$iterm eq "NULL"} { set iterm [$::block findITerm $pin_name] }
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend names [[$iterm getNet] getName] }
        }
        set names [lsort -unique $names]
        if {![llength $names] || $::route_attempts >= 6} { error $message }
        puts "route attempt $::route_attempts stopped on [join $names {, }]; those nets are routed again"
        foreach name $names {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
}
route_changes

# HOLD ON THE ROUTED CHANGE
# The first repair saw the new nets as placement estimates, and in run E5 a new scan link read
# -0.84 ps at FF once routed and extracted. Hold is judged again on extracted parasitics, and each
# endpoint under the margin gets a buffer, placed and routed as the change was.
# Extraction drops the router's patches from every wire it reads (run F5a lost all of them), so the
# routed change is extracted from a copy in a session of its own, and this session reads the result.
proc extract_copy {name} {
    set odb_file $::flow_dir/$name.odb
    set spef_file $::flow_dir/$name.spef
    set script_file $::flow_dir/$name.tcl
    write_db $odb_file
    set handle [open $script_file w]
    puts $handle "read_db $odb_file"
    puts $handle "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules"
    puts $handle "write_spef $spef_file"
    close $handle
    exec openroad -exit -no_init -threads $::thread_count $script_file >& $::flow_dir/logs/$name.log
    foreach corner {slow fast} { read_spef -corner $corner $spef_file }
}
set routed_hold_buffers 0
for {set round 0} {$round < 2} {incr round} {
    extract_copy line_count_routed_$round
    set pins [hold_pins]
    puts "routed hold round $round: [llength $pins] endpoints under $eco_hold_margin ps"
    if {![llength $pins]} break
    set names_before [lsort [lmap inst [$block getInsts] { $inst getName }]]
    global_route -start_incremental
    buffer_hold_pins $pins
    incr routed_hold_buffers [llength $pins]
    set added [cells_since $names_before]
    legalize $added
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr touched
        }
    }
    incr touched [clear_wires_over $added]
    global_route -end_incremental
    global_connect
    route_changes
}
set markers 0
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
}
set open_nets [unrouted_nets]
if {$open_nets} { error "$open_nets signal nets have no wires after the ECO route" }

# FILL
filler_placement $filler_masters
global_connect
check_placement -verbose

# CHECKPOINT
write_db $flow_dir/5_eco.odb
write_def $flow_dir/5_eco.def

# CHAIN DESCRIPTION
# Traced again from the database: scan_in through buffers to the first scan input, then from each
# flop's QN to the next scan input, up to scan_out.
proc next_stage {net} {
    set stage {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { lappend stage [list flop $inst]; continue }
        if {[regexp {^(BUF|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            foreach bterm [$output getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend stage [list out $bterm] } }
            lappend stage {*}[next_stage $output]
        }
    }
    return $stage
}
set handle [open $chains_file w]
puts $handle "# chain, length, polarity at scan_out (each SDFH stage inverts through QN), then the flops from scan_in to scan_out"
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set stage [next_stage $net]
        if {[llength $stage] != 1} { error "chain $chain after [llength $flops] flops: [llength $stage] next stages" }
        lassign [lindex $stage 0] kind object
        if {$kind eq "out"} break
        lappend flops [$object getName]
        set net [[$object findITerm QN] getNet]
    }
    set length [llength $flops]
    lappend lengths $length
    puts $handle "chain $chain $length [expr {$length % 2 ? "inverted" : "true"}]"
    foreach name $flops { puts $handle "  $name" }
}
close $handle
puts "chain lengths: $lengths"

# REPORTS
extract_design $flow_dir/5_eco.spef
set figures [design_figures]
dict set figures eco_touched_nets $touched
dict set figures eco_nets_over_new_cells $crossing
dict set figures eco_added_cells [expr {[dict get $figures cells] - $cells_before}]
dict set figures router_drc_markers $markers
dict set figures hold_buffers $hold_buffers
dict set figures routed_hold_buffers $routed_hold_buffers
dict set figures route_attempts $route_attempts
dict set figures chain_lengths [join $lengths ,]
dict set figures electrical_violations [report_electrical $report_dir/line_count_electrical.txt]
dict for {key value} $before { dict set figures before_$key $value }
set figures [dict merge $figures [report_timing_corners line_count_timing]]
write_figures $report_dir/line_count_figures.txt $figures
if {$markers} { puts "WARNING: the ECO route left $markers DRC markers, listed in $drc_file" }
