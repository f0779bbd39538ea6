source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/corners.tcl

read_corners
read_db $::env(ODB_FILE)
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF_FILE) }
set ::clock_tree_built 1
read_constraints constraints/func.sdc
set block [ord::get_db_block]

# SIGN-OFF FIGURES
set handle [open $::env(SIGNOFF_DIR)/report.json]
set json [read $handle]
close $handle
set quoted {}
foreach key {clock_skew_ns port_skew_ns clock_slew_ps clock_latency_ns} {
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $json -> value]} { error "no $key in $::env(SIGNOFF_DIR)/report.json" }
    lappend quoted $key $value
}

# TREE
# Walked from each clock port through buffers, inverters and clock gates. A buffer or inverter whose
# output drives nothing is a dummy load. Depth counts the buffers and inverters above a sink.
set register_master {^(SDF|DFF)}
set buffer_master {^(BUF|INV|CKINV)}
set clock_buffer_name {^(clkbuf_|clkinv_|delaybuf_|macro_clock_buffer_)}
set buffers {}
set dummy_loads {}
set gates {}
set register_pins {}
set sram_pins {}
set other_loads {}
set leaf_nets {}
set gate_sinks {}
set unnamed_buffers 0

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

set pending {}
foreach port [clock_ports] { lappend pending [list [[$block findBTerm $port] getNet] 0 ""] }
if {![llength $pending]} { error "no clock port in constraints/func.sdc" }
while {[llength $pending]} {
    lassign [lindex $pending 0] net depth gate
    set pending [lrange $pending 1 end]
    set registers_here 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set name [$inst getName]
        if {[$inst isBlock]} {
            lappend sram_pins [list $name/$pin $depth $gate]
        } elseif {[regexp $register_master $master] && $pin eq "CLK"} {
            lappend register_pins [list $name/$pin $depth $gate]
            incr registers_here
            if {$gate ne ""} { dict incr gate_sinks $gate }
        } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
            dict incr gates $master
            dict set gate_sinks $name 0
            lappend pending [list [[$inst findITerm GCLK] getNet] $depth $name]
        } elseif {[regexp $buffer_master $master]} {
            set output {}
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
            }
            if {$output eq "" || [load_count $output] == 0} {
                dict incr dummy_loads $master
                continue
            }
            dict incr buffers $master
            if {![regexp $clock_buffer_name $name]} { incr unnamed_buffers }
            lappend pending [list $output [expr {$depth + 1}] $gate]
        } else {
            lappend other_loads $name/$pin
        }
    }
    if {$registers_here} { lappend leaf_nets $registers_here }
}
if {![llength $register_pins]} { error "no register clock pins below the clock ports" }

# ARRIVALS
# Late at SS and early at FF, as flow/clock_latency.tcl takes them.
proc arrival_range {pins} {
    set late {}
    set early {}
    foreach entry $pins {
        set pin [sta::find_pin [lindex $entry 0]]
        lappend late [expr {[get_property $pin arrival_max_rise]}]
        lappend early [expr {[get_property $pin arrival_min_rise]}]
    }
    return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
}

proc spread {values} {
    return [format "min %d, mean %.1f, max %d" [tcl::mathfunc::min {*}$values] \
        [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# REPORT
set report [open $::env(OUT_FILE) w]
puts $report "Clock tree of $::env(ODB_FILE) with $::env(SPEF_FILE), func constraints, late at SS and early at FF"
puts $report ""
puts $report "Clock buffers and inverters on the tree, by master ([tcl::mathop::+ {*}[dict values $buffers]],\
    $unnamed_buffers not named $clock_buffer_name):"
foreach master [lsort [dict keys $buffers]] { puts $report [format "  %-28s %5d" $master [dict get $buffers $master]] }
puts $report "Dummy loads (buffers and inverters that drive nothing), by master ([tcl::mathop::+ 0 {*}[dict values $dummy_loads]]):"
foreach master [lsort [dict keys $dummy_loads]] { puts $report [format "  %-28s %5d" $master [dict get $dummy_loads $master]] }
puts $report "Clock gates, by master ([tcl::mathop::+ 0 {*}[dict values $gates]]):"
foreach master [lsort [dict keys $gates]] { puts $report [format "  %-28s %5d" $master [dict get $gates $master]] }
if {[llength $other_loads]} {
    puts $report "Other loads on clock nets ([llength $other_loads]): [join [lrange $other_loads 0 9] {, }]"
}
puts $report ""

puts $report "Tree levels (buffers and inverters from the clock port):"
set depths [lmap entry $register_pins { lindex $entry 1 }]
puts $report "  register clock pins: [llength $register_pins], depth [spread $depths]"
set histogram {}
foreach depth $depths { dict incr histogram $depth }
foreach depth [lsort -integer [dict keys $histogram]] {
    puts $report [format "    depth %2d %6d" $depth [dict get $histogram $depth]]
}
if {[llength $sram_pins]} {
    puts $report "  SRAM clock pins: [llength $sram_pins], depth [spread [lmap entry $sram_pins { lindex $entry 1 }]]"
}
puts $report ""

set gated [llength [lsearch -all -not -exact -index 2 $register_pins ""]]
puts $report "Clock gates: [dict size $gate_sinks], register clock pins gated: $gated, ungated: [expr {[llength $register_pins] - $gated}]"
if {[dict size $gate_sinks]} {
    puts $report "  register clock pins per gate: [spread [dict values $gate_sinks]]"
}
puts $report "Leaf nets (nets with register clock pins): [llength $leaf_nets], register clock pins per leaf net: [spread $leaf_nets]"
puts $report ""

lassign [arrival_range $register_pins] late_min late_max late_mean early_min early_max early_mean
puts $report "Latency at register clock pins (ps):"
puts $report [format "  SS late   min %7.1f  max %7.1f  mean %7.1f  range %6.1f" $late_min $late_max $late_mean [expr {$late_max - $late_min}]]
puts $report [format "  FF early  min %7.1f  max %7.1f  mean %7.1f  range %6.1f" $early_min $early_max $early_mean [expr {$early_max - $early_min}]]
if {[llength $sram_pins]} {
    lassign [arrival_range $sram_pins] late_min late_max late_mean early_min early_max early_mean
    puts $report "Latency at SRAM clock pins (ps):"
    puts $report [format "  SS late   min %7.1f  max %7.1f  mean %7.1f" $late_min $late_max $late_mean]
    puts $report [format "  FF early  min %7.1f  max %7.1f  mean %7.1f" $early_min $early_max $early_mean]
    foreach entry [lsort -index 0 $sram_pins] {
        set pin [sta::find_pin [lindex $entry 0]]
        puts $report [format "    %-52s %7.1f %7.1f" [string map {\\ {}} [lindex $entry 0]] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
puts $report ""

puts $report "Sign-off figures, as given in $::env(SIGNOFF_DIR)/report.json:"
foreach {key value} $quoted { puts $report [format "  %-18s %s" $key $value] }
close $report
