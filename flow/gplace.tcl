# Global placement
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/libraries.tcl
read_sdc flow/rde_flow.sdc

set options {}
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) {*}$options

# Supplies of the cells that repair added
global_connect

write_db $::env(STAGE_OUTPUT)
