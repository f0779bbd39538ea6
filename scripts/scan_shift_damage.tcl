read_db $::env(ODB_FILE)
set block [ord::get_db_block]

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

write_db $::env(OUT_FILE)
