# Buffering and timing repair on the placed netlist
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/libraries.tcl
read_sdc flow/rde_flow.sdc

# One tie cell beside each constant input, in place of the one that synthesis shares across the die
repair_tie_fanout -separation $::env(REPAIR_TIE_SEPARATION) [get_lib_pins */[lindex $::env(SYNTH_TIE_LOW) 0]/[lindex $::env(SYNTH_TIE_LOW) 1]]
repair_tie_fanout -separation $::env(REPAIR_TIE_SEPARATION) [get_lib_pins */[lindex $::env(SYNTH_TIE_HIGH) 0]/[lindex $::env(SYNTH_TIE_HIGH) 1]]

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Timing-driven placement strings buffers along high-fanout nets such as the scan enable
# and the resets. We take every buffer out and buffer the nets again as trees.
remove_buffers
buffer_ports
set gain {}
if {$::env(REPAIR_BUFFER_GAIN) > 0} {
    set gain [list -buffer_gain $::env(REPAIR_BUFFER_GAIN)]
}
repair_design {*}$gain -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)
estimate_parasitics -placement
report_worst_slack -max
report_tns

repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -max_utilization $::env(REPAIR_MAX_UTILIZATION)
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Share of SLVT cells, taps aside
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr fast
    }
}
puts [format "resize: %d of %d cells are SLVT (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]
if {$fast > $::env(SLVT_MAX_SHARE) * $cells} {
    error "resize: SLVT share above $::env(SLVT_MAX_SHARE)"
}

# Supplies of the cells that repair added
global_connect

write_db $::env(STAGE_OUTPUT)
