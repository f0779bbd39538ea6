# KEEP-OUT ABOVE M5
# Release 1.1 leaves most M6 and M7 tracks over the keep-out free, and the top may route the process
# monitor's nets on any of them, so the block's own signals go round the box on these layers while
# they are routed. The obstructions are taken out after routing, so that the abstract shows the box
# open above M5 as before.
proc keepout_box {} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M5"} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    error "no M5 obstruction over the keep-out"
}

proc cover_keepout {} {
    set box [keepout_box]
    foreach name $::reserved_layers {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $name] {*}$box
    }
}

proc uncover_keepout {} {
    set removed 0
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] ni $::reserved_layers} continue
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    if {$removed != [llength $::reserved_layers]} { error "$removed obstructions over the keep-out on $::reserved_layers" }
}
