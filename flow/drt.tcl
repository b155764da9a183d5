# Detailed routing to the end: the repair after it keeps these wires on every net it leaves alone
set_thread_count $::env(DRT_THREADS)
read_db $::env(STAGE_INPUT)

set_routing_layers -signal [join $::env(ROUTING_LAYERS) -] -clock [join $::env(ROUTING_LAYERS_CLOCK) -]
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $::env(BUILD)/drt.drc.rpt -verbose 1

check_antennas -report_file $::env(BUILD)/drt.antenna.rpt
if {![design_is_routed -verbose]} {
    error "drt: nets left unrouted"
}

write_db $::env(STAGE_OUTPUT)
