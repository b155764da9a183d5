# SS corner views; the cells come first, so that the SDC takes their ps and fF
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach flavor $::env(VT_FLAVORS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}

# Layer resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -]

# Cells that the flow may not add
set_dont_use $::env(REPAIR_DONT_USE)
