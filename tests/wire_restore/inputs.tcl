# A bad input of the wire restore (bad_inputs.sh): the routed database with the wires of a file
# replayed (INPUT_WIRES, from inputs.py) or with one net's wire destroyed (INPUT_LOSE), written to
# INPUT_OUTPUT.
read_db $::env(INPUT_DB)
source flow/eco_route.tcl
if {[info exists ::env(INPUT_WIRES)]} {
    puts "inputs: [eco_replay_wires $::env(INPUT_WIRES)] wires replayed"
}
if {[info exists ::env(INPUT_LOSE)]} {
    set net [[ord::get_db_block] findNet $::env(INPUT_LOSE)]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "inputs: net $::env(INPUT_LOSE) is missing or has no wire"
    }
    odb::dbWire_destroy [$net getWire]
    puts "inputs: the wire of $::env(INPUT_LOSE) destroyed"
}
write_db $::env(INPUT_OUTPUT)
