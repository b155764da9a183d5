# SS and FF corners; the macros have only their typical view, so it stands in both
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The FF RVT view gives the XOR cells one more, unconditional arc than the SS view has. The
# conditional arcs match, so we drop the notice, and the one for the macro views read twice.
suppress_message STA 1111
suppress_message STA 1140
# A view is written with its own corner alone, named in VIEW_CORNER
set corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER) [dict get $corners $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
    foreach flavor $::env(VT_FLAVORS) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $::env(MACRO_NAMES) {
        read_liberty -corner $corner $::env(LIB_DIR)/$macro.lib
    }
}

# Layer resistance and capacitance
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -] -clock [join $::env(ROUTING_LAYERS_CLOCK) -]

# Cells that the flow may not add
set_dont_use $::env(REPAIR_DONT_USE)
