# Parasitics and timing view of one corner, from the routed database
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEW_CORNER)
set top $::env(SYNTH_TOP)
set views $::env(VIEW_DIR)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/view_files.tcl

# With both corners loaded, the fast view would take the slow clock-to-output
if {[llength [sta::scenes]] != 1} {
    error "views: [llength [sta::scenes]] corners loaded for the $corner view"
}

# ASAP7 has one set of extraction rules, so both corners get the same parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
set parasitics $views/${top}_$corner.spef
write_spef $parasitics

# write_timing_model would add the port drivers into every arc of the view, so the
# functional constraints are read here without their set_driving_cell
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_spef $parasitics
set ::clock_tree_built 1
read_sdc constraints/rde_func.sdc
read_spef $parasitics
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
mark_generated $views/${top}_$corner.lib "/*" " */" "flow/view_timing.tcl, $corner corner, functional mode"
mark_generated $parasitics "//" "" "flow/view_timing.tcl, $corner corner"
