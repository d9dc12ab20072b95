# -----------------------------------------------------------------------------
# bus_wire_removed.tcl  Routed database with one bus net unrouted
# -----------------------------------------------------------------------------
read_db $::env(BUS_DB)
set block [ord::get_db_block]

# Wire of the net on the now_slot[0] pin
set net [[$block findBTerm {now_slot[0]}] getNet]
if {[$net getWire] eq "NULL"} {
    error "[$net getName] has no wire in $::env(BUS_DB)"
}
odb::dbWire_destroy [$net getWire]
puts "bus_wire_removed: [$net getName]"
write_db $::env(BAD_DB)
