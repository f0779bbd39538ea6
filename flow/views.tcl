source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/corners.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set view $::env(VIEW)

if {$view eq "lef"} {
    # ABSTRACT
    read_kit
    read_db $flow_dir/6_final.odb
    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file
    set shapes_file $flow_dir/views_abstract_shapes.lef
    write_abstract_lef $shapes_file

    # KEEP-OUT BOX
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    lassign $keepout_center fraction_x fraction_y
    set half [expr {round($keepout_size / 2 * $dbu)}]
    set center_x [expr {[$die xMin] + round([$die dx] * $fraction_x)}]
    set center_y [expr {[$die yMin] + round([$die dy] * $fraction_y)}]
    set keepout [list [expr {$center_x - $half}] [expr {$center_y - $half}] [expr {$center_x + $half}] [expr {$center_y + $half}]]

    # OPEN LAYERS
    # The top level places the process monitor in the keep-out and routes to it on M1 to M5, so
    # the implant layers, those metals and the vias among them are left open there. M8 and M9
    # keep the bloated obstruction. On M6 and M7 the abstract shows the block's own wires and
    # straps instead, so that the top can reach the keep-out from the block's edge on free tracks.
    # M9 shows its straps alone too, since they end 2.15 um inside the die and the top's M9 straps
    # must run in over that margin to join the supply pins.
    set routing_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
    }
    set first_shown [expr {[lsearch $routing_layers [lindex $keepout_layers end]] + 1}]
    set shown_layers [lrange $routing_layers $first_shown [lsearch $routing_layers [lindex $signal_layers end]]]
    lappend shown_layers $supply_pin_layer
    set open_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
        set type [$layer getType]
        if {$type eq "ROUTING"} {
            set open [expr {[$layer getName] in $keepout_layers}]
        } elseif {$type eq "CUT"} {
            set open 1
            foreach neighbour [list [$layer getLowerLayer] [$layer getUpperLayer]] {
                if {$neighbour ne "NULL" && [$neighbour getType] eq "ROUTING" && [$neighbour getName] ni $keepout_layers} { set open 0 }
            }
        } else {
            set open 1
        }
        if {$open} { lappend open_layers [$layer getName] }
    }

    # Each obstruction on an open layer becomes the pieces of it that lie outside the keep-out.
    proc outside_keepout {box keepout} {
        lassign $box left bottom right top
        lassign $keepout keep_left keep_bottom keep_right keep_top
        if {$right <= $keep_left || $keep_right <= $left || $top <= $keep_bottom || $keep_top <= $bottom} {
            return [list $box]
        }
        set pieces {}
        set middle_left [expr {max($left, $keep_left)}]
        set middle_right [expr {min($right, $keep_right)}]
        if {$left < $keep_left} { lappend pieces [list $left $bottom $keep_left $top] }
        if {$keep_right < $right} { lappend pieces [list $keep_right $bottom $right $top] }
        if {$bottom < $keep_bottom} { lappend pieces [list $middle_left $bottom $middle_right $keep_bottom] }
        if {$keep_top < $top} { lappend pieces [list $middle_left $keep_top $middle_right $top] }
        return $pieces
    }
    proc microns {value dbu} {
        return [string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .]
    }

    set handle [open $lef_file]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set edited {}
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] || !$in_obstruction || $layer ni $open_layers} {
            lappend edited $line
            continue
        }
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent left bottom right top]} {
            error "abstract: cannot open the keep-out in '[string trim $line]' on $layer"
        }
        set box [lmap value [list $left $bottom $right $top] { expr {round($value * $dbu)} }]
        foreach piece [outside_keepout $box $keepout] {
            lappend edited "${indent}RECT  [join [lmap value $piece { microns $value $dbu }] " "] ;"
        }
    }
    # SHAPES ON M6, M7 AND M9
    set handle [open $shapes_file]
    set shape_lines {}
    set in_obstruction 0
    set layer ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && ![regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer in $shown_layers} {
            dict lappend shape_lines $layer $line
        }
    }
    close $handle
    foreach layer $shown_layers {
        if {![dict exists $shape_lines $layer]} { error "abstract: no shapes of the block on $layer" }
    }
    set lines $edited
    set edited {}
    set in_obstruction 0
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer in $shown_layers} {
            lappend edited $line {*}[dict get $shape_lines $layer]
            continue
        }
        if {$in_obstruction && $layer in $shown_layers && [regexp {^\s*(RECT|POLYGON)\M} $line]} continue
        lappend edited $line
    }

    set handle [open $lef_file w]
    puts $handle [join $edited "\n"]
    close $handle
    puts "abstract: keep-out [lmap value $keepout { microns $value $dbu }] open on $open_layers"
    puts "abstract: the block's own shapes on $shown_layers"
    exit
}

set mode [file rootname [file tail $::env(SDC_FILE)]]

if {$view eq "sdc"} {
    # HAND-OFF CONSTRAINTS
    # The mode's constraints measure the port budgets against a register's clock pin through
    # /opt/signoff/sdc.tcl, which a top level does not have. The hand-off copy is the mode as
    # write_sdc gives it, with each port delay moved to the ideal clock edge at the port.
    read_built_design $flow_dir/6_final.odb $::env(SDC_FILE)
    foreach corner {slow fast} { read_spef -corner $corner $flow_dir/6_final.spef }
    source /opt/signoff/sdc.tcl
    set late [mean_clock_arrival clk slow]
    set early [mean_clock_arrival clk fast]
    set written $flow_dir/views_${mode}_written.sdc
    write_sdc -no_timestamp $written

    set sdc_file $view_dir/${design}_$mode.sdc
    set out [open $sdc_file w]
    puts $out "# Generated by flow/views.tcl from $::env(SDC_FILE), on the finished database and its parasitics."
    puts $out "# Port delays are against the edge of clk at the port. Each budget is moved by the mean clock arrival"
    puts $out "# at the registers ([format %.1f $late] ps at SS for -max, [format %.1f $early] ps at FF for -min), later for an"
    puts $out "# input and earlier for an output. The file therefore times setup at SS and hold at FF only."
    set in [open $written]
    foreach line [split [read $in] "\n"] {
        if {[string match "#*" $line] || [string match "current_design *" $line] || $line eq ""} continue
        if {![regexp {^set_(input|output)_delay } $line]} {
            puts $out $line
            continue
        }
        if {![regexp {^(set_\w+_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\] (\[get_ports .*\])$} $line -> command budget options ports]} {
            error "constraints: a port delay without a reference pin: $line"
        }
        set sides [regexp -all -inline {\-m(?:ax|in)\M} $options]
        set options [string trim [regsub -all {\s*-m(?:ax|in)\M} $options ""]]
        if {![llength $sides]} { set sides {-max -min} }
        foreach side $sides {
            set arrival [expr {$side eq "-max" ? $late : $early}]
            if {$command eq "set_output_delay"} { set arrival [expr {-$arrival}] }
            puts $out "$command [format %.1f [expr {$budget + $arrival}]] $options $side $ports"
        }
    }
    close $in
    close $out
    puts "constraints: mean clock arrival [format %.1f $late] ps at SS, [format %.1f $early] ps at FF"
    exit
}

# TIMING VIEW
# With both corners loaded, the fast timing view took the slow corner's clock-to-output,
# which would hide hold misses at the top level, so each run loads one corner alone.
set corner $view
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] { read_liberty $lib }
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1

# The constraints lose set_driving_cell, which write_timing_model would otherwise add to every arc.
set sdc_file $flow_dir/views_${mode}_$corner.sdc
set in [open $::env(SDC_FILE)]
set out [open $sdc_file w]
puts $out "# Generated by flow/views.tcl from $::env(SDC_FILE), without set_driving_cell."
foreach line [split [read $in] "\n"] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $out $line }
}
close $in
close $out
read_constraints $sdc_file
read_spef $flow_dir/6_final.spef
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $view_dir/${design}_${mode}_$corner.lib
