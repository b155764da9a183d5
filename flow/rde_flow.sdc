# Functional constraints with the test controls left free, so that shift paths are repaired too
source constraints/rde_func.sdc

# Test controls
unset_case_analysis [get_ports scan_enable]
unset_case_analysis [get_ports test_mode]
# Counted from the clock source, not from the mean register arrival, because the bound below ignores clock latency
set_input_delay -clock clk 0 [get_ports {scan_enable test_mode}]
# Both controls are static in every mode, so the flow only bounds their trees like the resets
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_enable test_mode}]
# A static control has no hold relation to the registers that it steers
set_false_path -hold -from [get_ports {scan_enable test_mode}]

# Repair keeps every net under this fanout, so that wide enables such as tl_ready are
# buffered as trees rather than as chains along the edge
set_max_fanout 16 [current_design]
