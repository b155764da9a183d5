# One case of the wire restore's bad inputs (bad_inputs.sh): restore_wires (flow/wire_restore.tcl)
# on CASE_ROUTED against CASE_START, with the nets of CASE_KEEP kept and CASE_ROUNDS check rounds.
# With CASE_STRAY (a wire file from inputs.py), the first replay of the restore also replays those
# wires, so that nets the restore does not name change under it.
read_db $::env(CASE_ROUTED)
source flow/eco_route.tcl
source flow/wire_restore.tcl
set ::eco_input_markers [eco_markers $::env(CASE_START_CHECK)]
if {[info exists ::env(CASE_STRAY)]} {
    rename eco_replay_wires eco_replay_wires_as_built
    proc eco_replay_wires {path} {
        set count [eco_replay_wires_as_built $path]
        if {![info exists ::stray_done]} {
            set ::stray_done 1
            puts "case: stray wires of [eco_replay_wires_as_built $::env(CASE_STRAY)] nets replayed as well"
        }
        return $count
    }
}
set kept [restore_wires case $::env(CASE_START) $::env(CASE_KEEP) $::env(CASE_ROUNDS)]
puts "case: [llength $kept] nets keep their start wires: $kept"
