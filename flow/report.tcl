# Placed timing at SS with placement parasitics, functional mode
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/libraries.tcl
read_sdc constraints/rde_func.sdc
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(STAGE_OUTPUT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
report_design_area
