set out_file [file normalize $::env(OUT_FILE)]
set odb_file [file normalize $::env(ODB_FILE)]

# SIGN-OFF SESSION
# Libraries, TT parasitics and workload activity are the ones that the sign-off's power script names,
# read from it so that both sessions stay the same.
namespace eval ::so {}
set power_dir [file normalize $::env(SIGNOFF_DIR)/power]
set handle [open $power_dir/power.tcl]
foreach line [split [read $handle] \n] {
    if {[regexp {^set ::so::(libs|spef|annotate) } $line]} { eval $line }
}
close $handle
foreach name {libs spef annotate} {
    if {![info exists ::so::$name]} { error "$power_dir/power.tcl sets no ::so::$name" }
}

foreach lib $::so::libs { read_liberty $lib }
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
cd $power_dir
source ports.sdc
source $::so::annotate
set scene [sta::cmd_scene]

# REGISTERS
set register_master {^(SDF|DFF)}
set data_pins {D SI SE Q QN}
set registers {}
foreach inst [sta::network_leaf_instances] {
    if {[regexp $register_master [get_property $inst ref_name]]} { lappend registers $inst }
}
if {![llength $registers]} { error "no registers matching $register_master" }

proc register_power {} {
    set sums {0.0 0.0 0.0}
    foreach inst $::registers {
        lassign [sta::instance_power $inst $::scene] internal switching leakage
        set sums [list [expr {[lindex $sums 0] + $internal}] [expr {[lindex $sums 1] + $switching}] [expr {[lindex $sums 2] + $leakage}]]
    }
    return $sums
}

set annotated [register_power]

# CLOCK NETS
# Found from the structure, since this session has no clock: from one register clock pin back to the
# port, then forward through buffers, inverters and clock gates to every sink.
proc pin_name {pin} { return [lindex [split [get_full_name $pin] /] end] }
proc is_tree_cell {inst} { return [regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $inst ref_name]] }

set pin [get_pins -of_objects [lindex $registers 0] -filter {name == CLK}]
set net [$pin net]
for {set step 0} {$step < 100} {incr step} {
    set drivers [get_pins -quiet -of_objects $net -filter {direction == output}]
    if {![llength $drivers]} break
    set inst [[lindex $drivers 0] instance]
    if {![is_tree_cell $inst]} { error "clock net [get_full_name $net] is driven by [get_full_name $inst]" }
    set input [get_pins -of_objects $inst -filter {direction == input}]
    if {[llength $input] > 1} { set input [get_pins -of_objects $inst -filter {name == CLK}] }
    set net [[lindex $input 0] net]
}
if {![llength [get_ports -quiet -of_objects $net]]} { error "no clock port found above the registers" }
set root_net $net

set clock_nets {}
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend clock_nets $net
    foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set inst [$load instance]
        if {![is_tree_cell $inst]} continue
        if {[string match ICG* [get_property $inst ref_name]] && [pin_name $load] ne "CLK"} continue
        foreach output [get_pins -quiet -of_objects $inst -filter {direction == output}] {
            if {[$output net] ne "NULL"} { lappend pending [$output net] }
        }
    }
}

# Switching of a net is charged to its driver, and is shared out here by capacitance.
proc load_kind {pin} {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    if {[regexp $::register_master $master] && [pin_name $pin] eq "CLK"} { return "register clock pins" }
    if {[regexp {^ICG} $master]} { return "clock gate pins" }
    if {[regexp {^fake} $master]} { return "SRAM clock pins" }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach output [get_pins -quiet -of_objects $inst -filter {direction == output}] {
            if {[$output net] ne "NULL"} { return "tree buffer pins" }
        }
        return "dummy load pins"
    }
    return "other pins"
}

set kinds {"register clock pins" "tree buffer pins" "clock gate pins" "SRAM clock pins" "dummy load pins" "other pins" "wires" "rest"}
foreach kind $kinds {
    set switching($kind) 0.0
    set capacitance($kind) 0.0
}
set switching(total) 0.0
set capacitance(total) 0.0
set driven 0
foreach net $clock_nets {
    set drivers [get_pins -quiet -of_objects $net -filter {direction == output}]
    if {![llength $drivers]} continue
    incr driven
    set power [lindex [sta::instance_power [[lindex $drivers 0] instance] $scene] 1]
    set total [$net capacitance $scene max]
    if {$total <= 0} { error "clock net [get_full_name $net] has no capacitance" }
    set shares {}
    foreach kind $kinds { dict set shares $kind 0.0 }
    dict set shares wires [$net wire_capacitance $scene max]
    foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
        set kind [load_kind $load]
        dict set shares $kind [expr {[dict get $shares $kind] + [[$load liberty_port] capacitance $scene max]}]
    }
    dict set shares rest [expr {$total - [tcl::mathop::+ {*}[dict values $shares]]}]
    dict for {kind value} $shares {
        set switching($kind) [expr {$switching($kind) + $power * $value / $total}]
        set capacitance($kind) [expr {$capacitance($kind) + $value}]
    }
    set switching(total) [expr {$switching(total) + $power}]
    set capacitance(total) [expr {$capacitance(total) + $total}]
}

# CLOCK ONLY
# Every data-side pin of every register gets zero toggles and keeps its annotated duty, so that the
# clock pin's state-dependent energy is weighed as before.
set zeroed 0
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[pin_name $pin] ni $data_pins || [$pin net] eq "NULL"} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {![info exists ::so::activity($name)]} { error "no annotated activity on $name" }
        sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
        incr zeroed
    }
}
set clock_only [register_power]

# REPORT
proc mw {value {digits 4}} { return [format %.${digits}f [expr {$value * 1e3}]] }
proc ff {value} { return [format %.1f [expr {$value * 1e15}]] }
lassign $annotated internal switching_out leakage
set clock_internal [lindex $clock_only 0]
set report [open $out_file w]
puts $report "Register clock pins on $odb_file, in a session set up as $power_dir/power.tcl"
puts $report "(its libraries, [file tail $::so::spef] and $::so::annotate), at TT on the workload."
puts $report ""
puts $report "Registers (master $register_master): [llength $registers], data-side pins set to zero toggles: $zeroed ([join $data_pins {, }])"
puts $report [format "  %-44s %9s mW" "internal, as annotated" [mw $internal]]
puts $report [format "  %-44s %9s mW" "internal, clock only (register clock pins)" [mw $clock_internal]]
puts $report [format "  %-44s %9s mW" "internal, rest (register data)" [mw [expr {$internal - $clock_internal}]]]
puts $report [format "  %-44s %9s mW" "switching of register outputs, as annotated" [mw $switching_out]]
puts $report [format "  %-44s %9s mW" "switching of register outputs, clock only" [mw [lindex $clock_only 1]]]
puts $report [format "  %-44s %9s mW" "leakage" [mw $leakage]]
puts $report ""
puts $report "Clock nets from [get_full_name $root_net] through buffers, inverters and clock gates: [llength $clock_nets],\
    of which $driven driven by a cell. Switching charged to their drivers, shared out by capacitance:"
foreach kind [concat $kinds total] {
    puts $report [format "  %-44s %9s mW %9s fF" $kind [mw $switching($kind)] [ff $capacitance($kind)]]
}
puts $report "Rest is the net capacitance that is neither wire nor a cell pin, such as a port's load. The port's own"
puts $report "net has no driving cell, so its switching is in no instance's figure."
puts $report ""
puts $report "FIGURE register_internal_mw [mw $internal 6]"
puts $report "FIGURE register_clock_internal_mw [mw $clock_internal 6]"
puts $report "FIGURE register_data_internal_mw [mw [expr {$internal - $clock_internal}] 6]"
puts $report "FIGURE clock_net_switching_mw [mw $switching(total) 6]"
foreach kind $kinds {
    puts $report "FIGURE clock_net_[string map {" " _} $kind]_switching_mw [mw $switching($kind) 6]"
}
close $report
