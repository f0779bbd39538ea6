source [file dirname [info script]]/load.tcl

# DESIGN
read_kit
read_verilog $flow_dir/1_synth.v
link_design $design
read_constraints $::env(SDC_FILE)

# OUTLINE
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} { return [expr {round($value * $::dbu)}] }

# Rows may stop short of the core's top, so the macros go flush with the rows.
set row_bottom 1e9
set row_top 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu))}]
    set row_top [expr {max($row_top, [$box yMax] / double($dbu))}]
}

# KEEP-OUT
lassign $keepout_center fraction_x fraction_y
set keepout_left [expr {$die_width * $fraction_x - $keepout_size / 2}]
set keepout_bottom [expr {$die_height * $fraction_y - $keepout_size / 2}]
set keepout_right [expr {$keepout_left + $keepout_size}]
set keepout_top [expr {$keepout_bottom + $keepout_size}]
set keepout [lmap value [list $keepout_left $keepout_bottom $keepout_right $keepout_top] { to_dbu $value }]
odb::dbBlockage_create $block {*}$keepout
foreach name $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] {*}$keepout
}

# The row cutter sees only macros, so the rows across the keep-out are split here. A row that ends
# closer to the keep-out than the M1 rail's clearance is split too, since the grid cuts its rail there
# and leaves a piece without a via.
set rail_clearance [to_dbu 0.027]                ;# half the 0.018 um rail and the 0.018 um M1 spacing
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_clearance <= [lindex $keepout 1] || [$box yMin] - $rail_clearance >= [lindex $keepout 3]} continue
    set row_site [$row getSite]
    set site_width [$row_site getWidth]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set left_sites [expr {([lindex $keepout 0] - $origin_x) / $site_width}]
    set right_start [expr {$origin_x + (([lindex $keepout 2] - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {$sites - ($right_start - $origin_x) / $site_width}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_start $origin_y $orient HORIZONTAL $right_sites $site_width
    }
}

# MACROS
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Macro pins sit on the M4 track pitch, so macros go on multiples of it.
set track_pitch 0.048
proc on_track {value direction} {
    set steps [expr {$value / $::track_pitch}]
    set steps [expr {$direction eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
    return [expr {$steps * $::track_pitch}]
}

proc place_at {inst x y} {
    $inst setOrient [dict get $::orientation [[$inst getMaster] getName]]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc height_of {inst} { return [expr {[[$inst getMaster] getHeight] / double($::dbu)}] }

# Line buffers go west of the keep-out, LB0 to LB2 on the south edge and LB3 to LB5 on the north.
set line_buffers [macros_of fakeregfile_128x64]
if {[llength $line_buffers] != 6} { error "expected six line buffers, found [llength $line_buffers]" }
foreach inst $line_buffers {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 5} {
        error "no line buffer index in [$inst getName]"
    }
    set column [expr {$index % 3}]
    set x [expr {$core_margin + $column * $line_buffer_pitch}]
    set y [expr {$index < 3 ? [on_track $row_bottom ceil] : [on_track [expr {$row_top - [height_of $inst]}] floor]}]
    place_at $inst $x $y
}

# The kernel queue and the trajectory buffer sit against the keep-out's east side, their halos on its edge.
set kernel_queue [macros_of fakeregfile_64x64]
set trajectory [macros_of fakeram_256x64]
if {[llength $kernel_queue] != 1 || [llength $trajectory] != 1} { error "expected one kernel queue and one trajectory buffer" }
set kernel_queue [lindex $kernel_queue 0]
set trajectory [lindex $trajectory 0]
set east_x [expr {$keepout_right + $macro_halo}]
set trajectory_y [on_track [expr {$row_top - [height_of $trajectory]}] floor]
place_at $trajectory $east_x $trajectory_y
place_at $kernel_queue $east_x [on_track [expr {$trajectory_y - 2 * $macro_halo - [height_of $kernel_queue]}] floor]

# MACRO LEGALITY
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set halo [to_dbu $macro_halo]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] leaves the core"
    }
    if {[$box xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$box xMax] && [$box yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$box yMax]} {
        error "[$inst getName] overlaps the keep-out"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isBlock]} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] + $halo && [$near xMin] - $halo < [$box xMax] && [$box yMin] < [$near yMax] + $halo && [$near yMin] - $halo < [$box yMax]} {
            error "[$inst getName] is inside the halo of [$other getName]"
        }
    }
}

# ROWS AND TAPS
# The keep-out edges are off the site grid, which leaves part-site rows beside the east macros, so short rows go.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# PINS
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set horizontal [dict get $pin_layers horizontal]
set vertical [dict get $pin_layers vertical]
# The location is the pin's centre, so it goes half a pin length up to keep the pin inside the die.
# Each pin is one track wide and lies on the vertical layer's track nearest its place: the kit bars an M5
# width that is an even multiple of its 24 nm minimum (rule M5.W.3) or spans two tracks (M5.W.4).
set south_pin [list [expr {[[[ord::get_db_tech] findLayer $vertical] getWidth] / double($dbu)}] 0.4]
set south_y [expr {[lindex $south_pin 1] / 2}]
proc nearest_track {layer x} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set best {}
    foreach track [$grid getGridX] {
        if {$best eq {} || abs($track - [to_dbu $x]) < abs($best - [to_dbu $x])} { set best $track }
    }
    return [expr {$best / double($::dbu)}]
}
foreach {pin offset} {clk 0 rst_n -2 scan_en 2} {
    set x [nearest_track $vertical [expr {$middle_x + $offset}]]
    place_pin -pin_name $pin -layer $vertical -location [list $x $south_y] -pin_size $south_pin
}
set_io_pin_constraint -pin_names {scan_in[*] scan_out[*]} \
    -region bottom:[expr {$middle_x - 14}]-[expr {$middle_x + 14}]
set_io_pin_constraint -pin_names {s_ref_tvalid s_ref_tlast s_ref_tuser s_ref_tdata[*] s_ref_tready} \
    -region left:[expr {$middle_y - 15}]-[expr {$middle_y + 15}]
set_io_pin_constraint -pin_names {m_ref_tvalid m_ref_tlast m_ref_tuser m_ref_tdata[*] m_ref_tready} \
    -region right:[expr {$middle_y - 15}]-[expr {$middle_y + 15}]
set trajectory_east [expr {$east_x + [[$trajectory getMaster] getWidth] / double($dbu) + $macro_halo}]
set_io_pin_constraint -pin_names {traj_valid traj_data[*] traj_ready} \
    -region top:[expr {$trajectory_east + 2}]-[expr {$die_width - 6}]
place_pins -hor_layers $horizontal -ver_layers $vertical -min_distance 0.144

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays here break the V6 and V8 spacing rules, so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $flow_dir/2_floorplan.odb
