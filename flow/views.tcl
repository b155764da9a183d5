# Parasitics and timing view of one corner, from the routed database
set_thread_count $::env(FLOW_THREADS)
set corner $::env(VIEW_CORNER)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl

# ASAP7 has one set of extraction rules, so both corners get the same parasitics
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(BUILD)/final_$corner.spef

# write_timing_model would add the port drivers into every arc of the view, so the
# functional constraints are read here without their set_driving_cell
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_spef $::env(BUILD)/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/rde_func.sdc
read_spef $::env(BUILD)/final_$corner.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name $::env(SYNTH_TOP)_$corner -cell_name $::env(SYNTH_TOP) $::env(BUILD)/$::env(SYNTH_TOP)_$corner.lib
