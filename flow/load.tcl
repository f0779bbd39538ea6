source [file dirname [info script]]/settings.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
source $platform/liberty_suppressions.tcl

# A constraint that matches nothing is an error, not a warning.
proc read_constraints {file} {
    tee -quiet -variable log [list read_sdc $file]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} { error "constraints: [join $warnings "\n"]" }
}

proc read_kit {} {
    foreach lib [kit_libs SS] { read_liberty $lib }
    foreach lef [kit_lefs] { read_lef $lef }
}

# UTILIZATION
# Standard cells (no taps, fill or decap) over the core less the macros with their halos and the keep-out.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box left bottom right top
                if {$left <= $x0 && $x1 <= $right && $bottom <= $y0 && $y1 <= $top} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

proc design_figures {} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
    lassign $core_box core_left core_bottom core_right core_top
    set clip {{box} {
        upvar core_left l core_bottom b core_right r core_top t
        lassign $box x0 y0 x1 y1
        return [list [expr {max($x0, $l)}] [expr {max($y0, $b)}] [expr {min($x1, $r)}] [expr {min($y1, $t)}]]
    }}
    set taken {}
    set cells 0
    set cell_area 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        if {[$master isBlock]} {
            set halo $::macro_halo
            lappend taken [apply $clip [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
                [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]]
            continue
        }
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[string match *_SL $name]} { incr slvt }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend taken [apply $clip [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]]
    }
    set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set free [expr {$core_area - [union_area $taken]}]
    return [dict create cells $cells cell_area_um2 [format %.1f $cell_area] free_area_um2 [format %.1f $free] \
        utilization_pct [format %.2f [expr {100 * $cell_area / $free}]] \
        slvt_pct [format %.2f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
}

# PORT BUFFERS
# Each signal port gets a buffer of its own: an input drives one buffer and nothing else, and an output
# is driven by a buffer that drives nothing else. A new buffer takes the port's place on the old net and
# starts next to the pin, and the port's net is kept as it is by the repairs that follow.
# The netlist writer names a port's net after the port, so an output's old net gives up that name to
# the buffer's output net; otherwise the written netlist joins the buffer's input to the port.
proc is_buffer {iterm} { return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]] }

proc buffer_ports {master_name skip_ports} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set buffer_master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skip_ports} continue
        set iterms [$net getITerms]
        set served [expr {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]}]
        if {$served && [$bterm getIoType] ne "INPUT"} { set served [[lindex $iterms 0] isOutputSignal] }
        if {!$served} {
            # Brackets in a new name would read as a bus index in the netlist and the SPEF.
            set tag [string map {[ _ ] {}} [$bterm getName]]
            set buffer [odb::dbInst_create $block $buffer_master port_buffer_$tag]
            if {[$bterm getIoType] eq "INPUT"} {
                set inner [odb::dbNet_create $block port_buffer_net_$tag]
                foreach iterm $iterms { $iterm disconnect; $iterm connect $inner }
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $inner
            } else {
                set named [$block findNet [$bterm getName]]
                if {$named ne "NULL"} { $named rename port_buffer_net_$tag }
                set inner [odb::dbNet_create $block [$bterm getName]]
                $bterm disconnect
                $bterm connect $inner
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $inner
                set net $inner
            }
            set pin [$bterm getBBox]
            set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
            set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr count
        }
        $net setDoNotTouch 1
    }
    return $count
}

proc clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
    }
    return [lsort -unique $names]
}
