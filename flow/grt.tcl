# Global routing, then repair at both corners on its parasitics
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/figures.tcl

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $::env(BUILD)/grt.congestion.rpt -verbose

# The port budgets pick their reference register from the routed tree, so the constraints
# come after the first estimate and the estimate is made again for their loads
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
estimate_parasitics -global_routing
report_figures "grt before repair"

repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)
global_route -start_incremental
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
global_route -end_incremental

estimate_parasitics -global_routing
# Every macro data input needs about 50 ps of hold at FF. Delay cells meet that with one cell
# a pin, where plain buffers took five and crowded the macro edges, so we free them for repair.
unset_dont_use $::env(CTS_HOLD_CELLS)
repair_timing -setup -hold -setup_margin $::env(GRT_SETUP_MARGIN) -hold_margin $::env(GRT_HOLD_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT) -verbose
global_route -start_incremental
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
global_route -end_incremental -congestion_report_file $::env(BUILD)/grt.congestion.repair.rpt

# Antennas by the technology rules
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < $::env(GRT_ANTENNA_ITERATIONS)} {incr round} {
    repair_antennas -iterations 1
    check_placement -verbose
    set antennas [check_antennas]
}
puts "grt: $antennas antenna violations"

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_figures "grt"

write_db $::env(STAGE_OUTPUT)
