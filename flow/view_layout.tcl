# Abstract, netlist and the DEF to stream, from the routed database
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/view_files.tcl
set top $::env(SYNTH_TOP)
set views $::env(VIEW_DIR)

write_abstract_lef -bloat_occupied_layers $views/$top.lef
mark_generated $views/$top.lef "#" "" "flow/view_layout.tcl"

# Taps and fillers have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$top.v
mark_generated $views/$top.v "//" "" "flow/view_layout.tcl"

write_def $::env(VIEW_STREAM_DEF)
