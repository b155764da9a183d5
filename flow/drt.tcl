# Detailed routing, fill and the routed database
set_thread_count $::env(DRT_THREADS)
read_db $::env(STAGE_INPUT)

set_routing_layers -signal [join $::env(ROUTING_LAYERS) -] -clock [join $::env(ROUTING_LAYERS) -]
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $::env(BUILD)/drt.drc.rpt -verbose 1

check_antennas -report_file $::env(BUILD)/drt.antenna.rpt

# The routed database before fill, so that a failure from here on costs no routing
write_db [file rootname $::env(STAGE_OUTPUT)].unfilled.odb

# Fill after routing: the filler cells have no metal besides the rails
filler_placement $::env(DRT_FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

if {![design_is_routed -verbose]} {
    error "drt: nets left unrouted"
}

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file rootname $::env(STAGE_OUTPUT)].v
