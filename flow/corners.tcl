# CORNERS
# The kit's SIMPLE_RVT_FF release 211120 is a link to release 250407, so each group is read once.
proc corner_libs {corner} {
    set chosen {}
    foreach file [lsort [kit_libs $corner]] {
        set group [regsub {_nldm_\d+\.lib(\.gz)?$} [file tail $file] ""]
        if {![dict exists $chosen $group]} { dict set chosen $group $file }
    }
    return [dict values $chosen]
}

proc read_corners {} {
    define_corners slow fast
    foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
    foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
}

# The design after the tree, with budgets taken from the propagated clock.
proc read_built_design {odb_file sdc_file} {
    read_corners
    read_db $odb_file
    set ::clock_tree_built 1
    read_constraints $sdc_file
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# SCAN ENABLE
# Repair never buffers a net held constant by case analysis, which left scan_en driving every SE pin
# unbuffered (34 ns of slew). The enable is freed for design and hold repair, so that its paths get
# buffers and hold repair too, but not for setup repair, because at the func period its paths are false.
proc free_scan_enable {} { unset_case_analysis [get_ports scan_en] }
proc hold_scan_enable {} { set_case_analysis 0 [get_ports scan_en] }

# PARASITICS
# One extraction serves both corners, since the kit has a single RC set.
proc extract_design {spef_file} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef_file
    foreach corner {slow fast} { read_spef -corner $corner $spef_file }
}

# REPORTS
proc corner_slack {corner side} {
    tee -quiet -variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
    if {![regexp -line {^\S+\s+(-?[\d.]+)\s*$} $text -> slack]} { return "none" }
    return $slack
}

proc report_timing_corners {prefix} {
    set figures {}
    foreach corner {slow fast} {
        set file $::report_dir/${prefix}_$corner.txt
        set setup [corner_slack $corner max]
        set hold [corner_slack $corner min]
        set handle [open $file w]
        puts $handle "setup_wns_ps $setup"
        puts $handle "hold_wns_ps $hold"
        close $handle
        report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $file
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $file
        report_checks -path_delay max -scenes $corner -fields {slew cap input_pins fanout} >> $file
        report_checks -path_delay min -scenes $corner -fields {slew cap input_pins fanout} >> $file
        dict set figures setup_wns_${corner}_ps $setup
        dict set figures hold_wns_${corner}_ps $hold
    }
    dict set figures setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]
    dict set figures hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]
    return $figures
}

proc report_electrical {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    tee -quiet -variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    return [llength [regexp -all -inline -line {VIOLATED} $text]]
}

proc report_clock_tree {file} {
    report_clock_skew -setup > $file
    report_clock_skew -hold >> $file
    report_clock_latency >> $file
}

proc write_figures {file figures} {
    set handle [open $file w]
    dict for {key value} $figures { puts $handle "$key $value" }
    close $handle
}

proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName]]} { incr count }
    }
    return $count
}

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

proc read_figures {file} {
    set figures {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $handle
    if {![dict size $figures]} { error "no figures in $file" }
    return $figures
}

proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}
