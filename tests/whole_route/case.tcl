# One case of the router on the whole database in a session of its own (flow/eco_route.tcl,
# flow/whole_route.py): the first CASE_NETS signal nets of CASE_START lose their wires and are
# routed again, without the held route; the result's router check goes to CASE_CHECK.
read_db $::env(CASE_START)
source flow/eco_route.tcl
set block [ord::get_db_block]
global_route -start_incremental
set names {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength $names] < $::env(CASE_NETS)} {
        lappend names [$net getName]
    }
}
route_changed_nets $names case
if {![design_is_routed -verbose]} {
    error "case: nets left unrouted"
}
write_db $::env(BUILD)/case.odb
