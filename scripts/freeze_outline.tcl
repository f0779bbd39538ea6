# The macros stand flush with the core's edges and the keep-out is placed by fraction, so the area they
# take is read from the routed database and held constant while the outline grows.
source [file dirname [info script]]/../flow/load.tcl

read_kit
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set figures [design_figures]
set cell_area [dict get $figures cell_area_um2]
set free_area [dict get $figures free_area_um2]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set taken [expr {$core_area - $free_area}]
puts [format "routed: %d standard cells, %.1f um2; die %.2f x %.2f um; core %.2f x %.2f um; free %.1f um2; utilization %.2f%%" \
    [dict get $figures cells] $cell_area [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
    [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $free_area [dict get $figures utilization_pct]]
puts [format "taken by macros with halos and the keep-out: %.1f um2" $taken]

# The die height steps by 0.1 um and the width is 1.4 times it, to 0.1 um. The core is the die less
# the margins, trimmed to whole sites and rows as the floorplan does.
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / $dbu}]
set row_height [expr {[$row_site getHeight] / $dbu}]
proc trimmed {length step} { return [expr {floor($length / $step + 1e-6) * $step}] }
for {set tenths 500} {$tenths < 3000} {incr tenths} {
    set height [expr {$tenths / 10.0}]
    set width [expr {round($height * 14) / 10.0}]
    set core_width [trimmed [expr {$width - 2 * $core_margin}] $site_width]
    set core_height [trimmed [expr {$height - 2 * $core_margin}] $row_height]
    set free [expr {$core_width * $core_height - $taken}]
    set utilization [expr {100.0 * $cell_area / $free}]
    if {$free > 0 && $utilization <= $utilization_target} break
}
puts [format "proposed: die %.1f x %.1f um (aspect %.3f), core %.2f x %.2f um, free %.1f um2, utilization %.2f%% (target %.1f%%)" \
    $width $height [expr {$width / $height}] $core_width $core_height \
    $free $utilization $utilization_target]
