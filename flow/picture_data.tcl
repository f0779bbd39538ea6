source [file dirname [info script]]/load.tcl

read_kit
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc microns {box} { return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {$value / $::dbu}] }] }

set data_file $report_dir/picture_data.txt
set handle [open $data_file w]

# OUTLINE, KEEP-OUT AND PINS
puts $handle "die [microns [$block getDieArea]]"
foreach blockage [$block getBlockages] { puts $handle "keepout [microns [$blockage getBBox]]" }
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    puts $handle "pin [$bterm getName] [microns [$bterm getBBox]]"
}

# INSTANCES
# Fill, taps and decaps belong to no unit and are left out.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $handle "$kind [$inst getId] [$inst getName] [$master getName] [microns [$inst getBBox]]"
}

# CONNECTIVITY
# Synthesis keeps the module path only in the names of flops, clock gates and macros, so the picture
# script gives the other cells a unit from the cells that they drive. Each pin is written as instance id, pin name and O, I or C (clock).
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set direction [expr {[$iterm isOutputSignal] ? "O" : [$mterm getSigType] eq "CLOCK" ? "C" : "I"}]
        lappend pins [[$iterm getInst] getId]:[$mterm getName]:$direction
    }
    if {[llength $pins] > 1} { puts $handle "net [$net getName] [join $pins]" }
}
close $handle
puts "wrote $data_file"
