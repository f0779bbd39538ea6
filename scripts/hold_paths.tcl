read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# RULES
# Hold cells are named as the repair names them, and any delay cell is one.
set hold_name {^hold(\d+|_leftover\d*)$|_hold\d+$}
set hold_master {^HB}
set buffer_master {^(BUF|INV|CKINV)}
set register_master {^(SDF|DFF)}
set port_buffer_name {^(port_buffer_|scan_out_buffer_)}

proc is_hold {inst} {
    return [expr {[regexp $::hold_name [$inst getName]] || [regexp $::hold_master [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# SINKS
# The sinks of a net as {class detail through}, seen through hold cells, buffers and inverters (the
# QN inverters among them) but not through port buffers. Through is the kind of cell other than a
# hold cell that was seen through on the way: none, buffer or inverter.
proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$inst isBlock]} { return [list "SRAM input" $master/$pin] }
    if {[regexp $::port_buffer_name [$inst getName]]} { return [list port port_buffer] }
    if {[regexp $::register_master $master]} {
        switch $pin {
            SI { return [list "scan link (SI)" $pin] }
            D { return [list "register data (D)" $pin] }
            SE { return [list "scan enable (SE)" $pin] }
        }
        return [list other $master/$pin]
    }
    if {[regexp {^ICG} $master]} { return [list "clock gate enable" $master/$pin] }
    return [list logic [regsub {x[0-9a-z]+_ASAP7.*$} $master ""]]
}

proc net_sinks {net} {
    if {[info exists ::sinks_of($net)]} { return $::sinks_of($net) }
    set ::sinks_of($net) {}
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} { lappend sinks [list port output_port none] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through none
        if {[is_hold $inst]} {
            set through hold
        } elseif {[regexp $::buffer_master $master] && ![regexp $::port_buffer_name [$inst getName]]} {
            set through [expr {[regexp {INV} $master] ? "inverter" : "buffer"}]
        }
        if {$through eq "none"} {
            lappend sinks [list {*}[sink_class $iterm] none]
            continue
        }
        set next [output_net $inst]
        if {$next eq "NULL"} {
            lappend sinks [list other "$master unloaded" none]
            continue
        }
        foreach sink [net_sinks $next] {
            lassign $sink class detail seen
            if {$through eq "inverter" || ($through eq "buffer" && $seen eq "none")} { set seen $through }
            lappend sinks [list $class $detail $seen]
        }
    }
    set ::sinks_of($net) [lsort -unique $sinks]
    return $::sinks_of($net)
}

# SOURCES
# The driver of a chain's head, seen back through buffers and inverters.
proc source_class {net} {
    for {set step 0} {$step < 20} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "input port" }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "undriven" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isBlock]} { return "SRAM output" }
        if {[regexp $::register_master $master]} { return "register output" }
        if {[regexp $::port_buffer_name [$inst getName]]} { return "input port" }
        if {![regexp $::buffer_master $master] && ![is_hold $inst]} { return "logic" }
        set net [input_net $inst]
        if {$net eq "NULL"} { return "undriven" }
    }
    return "logic"
}

# HOLD CELLS
# A cell whose sinks fall in more than one class is counted in the first of these, so that scan link
# holds only the cells that serve scan inputs alone.
set priority {"SRAM input" port "register data (D)" logic "clock gate enable" "scan enable (SE)" other "scan link (SI)"}
set cells 0
set masters {}
set classes {}
set combinations {}
set through_counts {}
set details {}
set chains {}
set sources {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr cells
    dict incr masters [[$inst getMaster] getName]
    set net [output_net $inst]
    if {$net eq "NULL"} { error "hold cell [$inst getName] drives nothing" }
    set sinks [net_sinks $net]
    if {![llength $sinks]} { error "hold cell [$inst getName] has no sink" }
    set names [lsort -unique [lmap sink $sinks { lindex $sink 0 }]]
    set class ""
    foreach name $priority {
        if {$name in $names} {
            set class $name
            break
        }
    }
    if {$class eq ""} { error "hold cell [$inst getName]: unknown sink class $names" }
    dict incr classes $class
    dict incr combinations [join $names " + "]
    set seen {}
    foreach sink $sinks {
        if {[lindex $sink 0] eq $class} { lappend seen [lindex $sink 2] }
    }
    set through [expr {"inverter" in $seen ? "inverter" : ("buffer" in $seen ? "buffer" : "none")}]
    dict incr through_counts "$class\t$through"
    set kept {}
    foreach sink $sinks {
        lassign $sink name detail
        if {$name in {logic other "clock gate enable"}} { lappend kept "$name $detail" }
    }
    foreach detail [lsort -unique $kept] { dict incr details $detail }

    # A head is a hold cell whose driver is no hold cell.
    set driver [[input_net $inst] getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue
    dict incr chains $class
    dict incr sources "$class\t[source_class [input_net $inst]]"
}
if {!$cells} { error "no hold cells in $::env(ODB_FILE)" }

# REPORT
set report [open $::env(OUT_FILE) w]
puts $report "Hold cells of $::env(ODB_FILE) by the sink of their path"
puts $report ""
puts $report "Rules:"
puts $report "  hold cell     instance name $hold_name, or master $hold_master"
puts $report "  seen through  hold cells, and masters $buffer_master other than port buffers (names $port_buffer_name)"
puts $report "  scan link     SI of a register (master $register_master)"
puts $report "  register data D of a register"
puts $report "  scan enable   SE of a register"
puts $report "  SRAM input    any pin of a macro"
puts $report "  port          an output port, or a port buffer"
puts $report "  logic         an input of another cell, named by its function"
puts $report "  A cell whose sinks fall in more than one class counts in the first of:"
puts $report "  [join $priority {, }]."
puts $report ""
puts $report [format "%-24s %7s %7s %9s %9s" class cells chains "via buf" "via inv"]
set total_chains 0
foreach class $priority {
    if {![dict exists $classes $class]} continue
    set count [dict get $classes $class]
    set heads [expr {[dict exists $chains $class] ? [dict get $chains $class] : 0}]
    incr total_chains $heads
    set buffered [expr {[dict exists $through_counts "$class\tbuffer"] ? [dict get $through_counts "$class\tbuffer"] : 0}]
    set inverted [expr {[dict exists $through_counts "$class\tinverter"] ? [dict get $through_counts "$class\tinverter"] : 0}]
    puts $report [format "%-24s %7d %7d %9d %9d" $class $count $heads $buffered $inverted]
}
puts $report [format "%-24s %7d %7d" total $cells $total_chains]
puts $report ""
puts $report "Chains are counted by the class of their head. Via buf and via inv count the cells that reach a"
puts $report "sink of their class through a buffer or an inverter that is no hold cell (inverter if both)."
puts $report ""
puts $report "Hold cells by every class among their sinks:"
foreach combination [lsort [dict keys $combinations]] {
    puts $report [format "  %-60s %7d" $combination [dict get $combinations $combination]]
}
puts $report ""
puts $report "Hold cells by master:"
foreach master [lsort [dict keys $masters]] { puts $report [format "  %-30s %7d" $master [dict get $masters $master]] }
puts $report ""
puts $report "Chains by class and the driver of their head (seen back through buffers and inverters):"
foreach key [lsort [dict keys $sources]] {
    lassign [split $key \t] class source
    puts $report [format "  %-24s %-16s %7d" $class $source [dict get $sources $key]]
}
puts $report ""
puts $report "Hold cells with a sink of class logic, other or clock gate enable, by the sink's cell or pin:"
foreach key [lsort [dict keys $details]] { puts $report [format "  %-40s %7d" $key [dict get $details $key]] }
close $report
