# SCAN FLOP SWAP
# scan_replace crashes on this kit, so each DFFHQN becomes its SDFH twin by hand, keeping its name.
proc replace_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "no scan twin for $master_name" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr count
    }
    return $count
}

# CHAIN STITCH
# Chains take vertical stripes of the die, up the west half of a stripe and down the east half,
# so that each starts and ends near the scan pins on the south edge.
proc stitch_scan_chains {chain_count report_file} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $x $y $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $chain_count} { error "only $total scan flops for $chain_count chains" }

    set handle [open $report_file w]
    puts $handle "# chain, length, polarity at scan_out (each SDFH stage inverts through QN), then the flops from scan_in to scan_out"
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        set stripe [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        set half [expr {($length + 1) / 2}]
        set west [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set east [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set order [lmap entry [concat $west $east] { lindex $entry 2 }]

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $previous
            }
        }
        # The last QN also drives logic, so a buffer carries it to the port.
        set last [lindex $order end]
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED

        puts $handle "chain $chain $length [expr {$length % 2 ? "inverted" : "true"}]"
        foreach inst $order { puts $handle "  [$inst getName]" }
    }
    close $handle
}
