# Routed timing at SS and FF on the extracted parasitics, functional mode
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/figures.tcl

# The reference registers of the port budgets are chosen on the extracted tree, and the
# parasitics are read once more after the constraints for their port loads
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/views/$::env(SYNTH_TOP)_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/rde_func.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/views/$::env(SYNTH_TOP)_$corner.spef
}
report_figures "final"

set report $::env(STAGE_OUTPUT)
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
