# Second session of the bit-bucket ECO stage, after eco/eco.tcl: the nets that the router on the
# whole database changed without need get their start wires back (flow/wire_restore.tcl), then the
# stage writes its outputs and the timing of the result on its own extraction. A session of its
# own, since the first keeps the router's memory.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(VARIANT_ROUTED)
source flow/corners.tcl
source flow/figures.tcl
source flow/eco_route.tcl
source flow/wire_restore.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# The nets that the stage routed keep their wires: the held route's nets (flow/eco_route.tcl)
set ::eco_input_markers [eco_markers $::env(BUILD)/variant.held.input.check.rpt]
restore_wires variant $::env(VARIANT_START) $::env(BUILD)/variant.held.nets $::env(VARIANT_RESTORE_ROUNDS)
if {![design_is_routed -verbose]} {
    error "variant: nets left unrouted after the wire restore"
}
check_antennas -report_file $::env(BUILD)/variant.antenna.rpt

# The database is written before the extraction for the timing report, which rewrites its wires
set output [file rootname $::env(STAGE_OUTPUT)]
write_db $output.odb
write_def $output.def
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $output.v

# Timing of the result on its own extraction
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $output.spef
# The constraints come between two reads, as in the final report
foreach corner {slow fast} {
    read_spef -corner $corner $output.spef
}
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $output.spef
}
report_figures "variant"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $output.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $output.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $output.timing.rpt
