# ==============================================================================
# plant_short.tcl
# Copy of a routed database with one short
# ==============================================================================
# Run by the layout tool with FLOW_DB naming the routed database and
# FLOW_BAD_DB the copy to write. The second routed signal net takes the
# wiring of the first, so the two nets short along the whole of it.

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

set routed {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    lappend routed $net
    if {[llength $routed] == 2} {
        break
    }
}
if {[llength $routed] < 2} {
    puts "plant_short: fewer than two routed signal nets"
    exit 1
}
lassign $routed source target

odb::dbWire_destroy [$target getWire]
set copy [odb::dbWire_create $target]
$copy append [$source getWire]
puts "plant_short: [$target getName] takes the wiring of [$source getName]"

write_db $::env(FLOW_BAD_DB)
