read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# The sign-off configuration's fault runs this script without DAMAGE and gets the swap.
set damage [expr {[info exists ::env(DAMAGE)] ? $::env(DAMAGE) : "swap"}]
switch $damage {
    swap {
        # Two neighbours in chain 3 swap their scan inputs, so the first of them feeds
        # itself and drops out, and the chain is one flop short with the other polarity.
        set handle [open $::env(CHAINS_FILE)]
        set names {}
        set chain -1
        while {[gets $handle line] >= 0} {
            if {[regexp {^chain (\d+)} $line -> chain]} continue
            if {$chain == 3 && [string trim $line] ne ""} { lappend names [string trim $line] }
        }
        close $handle

        set first [$block findInst [lindex $names 100]]
        set second [$block findInst [lindex $names 101]]
        if {$first eq "NULL" || $second eq "NULL"} { error "chain 3 flops 100 and 101 not found" }
        set first_net [[$first findITerm SI] getNet]
        set second_net [[$second findITerm SI] getNet]
        [$first findITerm SI] disconnect
        [$second findITerm SI] disconnect
        [$first findITerm SI] connect $second_net
        [$second findITerm SI] connect $first_net
        puts "swapped the scan inputs of [$first getName] and [$second getName]"
    }
    gate {
        # The configuration unit's active copies lose the reset term of their gate
        # enable. An AND with the reset_control flop's QN gives ENA AND NOT
        # reset_control, which is the enable without its reset term while no line
        # starts, as in reset.
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match {u_config.u_active_gate.*} [$inst getName]]
                && [string match {ICG*} [[$inst getMaster] getName]]} {
                lappend gates $inst
            }
        }
        if {[llength $gates] != 1} { error "[llength $gates] clock gates found for u_config.u_active_gate" }
        set gate [lindex $gates 0]

        # The QN net must be the input of the inverter that drives reset_control.
        set reset_flop [$block findInst u_reset_pipe.reset_control_reg]
        if {$reset_flop eq "NULL"} { error "u_reset_pipe.reset_control_reg not found" }
        set reset_low [[$reset_flop findITerm QN] getNet]
        set inverted 0
        foreach load [$reset_low getITerms] {
            set inst [$load getInst]
            if {[string match {INV*} [[$inst getMaster] getName]]
                && [[[$inst findITerm Y] getNet] getName] eq "reset_control"} {
                set inverted 1
            }
        }
        if {!$inverted} { error "[$reset_low getName] does not drive reset_control through an inverter" }

        set enable [[$gate findITerm ENA] getNet]
        set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
        set cell [odb::dbInst_create $block $master damage_active_and]
        set gated_enable [odb::dbNet_create $block damage_active_enable]
        [$gate findITerm ENA] disconnect
        [$gate findITerm ENA] connect $gated_enable
        [$cell findITerm A] connect $enable
        [$cell findITerm B] connect $reset_low
        [$cell findITerm Y] connect $gated_enable
        $cell setLocation {*}[$gate getLocation]
        $cell setPlacementStatus PLACED
        puts "[$gate getName] ([[$gate getMaster] getName]): ENA now [$enable getName] AND [$reset_low getName]"
    }
    default {
        error "unknown DAMAGE $damage"
    }
}

write_db $::env(OUT_FILE)
