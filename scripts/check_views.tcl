# A mode's view SDC read back in OpenSTA on the view netlist and one corner's parasitics
set views $::env(CHECK_VIEWS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set top rde_top

# The flow drops the same kit notices
suppress_msg 1111 1140 1212
set process [dict get {slow SS fast FF} $corner]
foreach flavor $::env(VT_FLAVORS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_*.lib*]] 0]
    }
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
puts "check_views: libraries read"

read_verilog $views/$top.v
link_design $top
# The timing view leaves out the port drivers, and so do these arrivals
if {[info exists ::env(CHECK_ARRIVALS)]} {
    rename set_driving_cell {}
    proc set_driving_cell {args} {}
}
read_sdc $views/${top}_$mode.sdc
read_spef $views/${top}_$corner.spef
puts "check_views: views read"

# Late and early arrival at every output, for the timing view's arcs
if {[info exists ::env(CHECK_ARRIVALS)]} {
    # The arrivals are only there once a report has updated the timing
    report_worst_slack -max -digits 1
    set arrivals [open $::env(CHECK_ARRIVALS) w]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        set line $name
        foreach {edge side} {rise max rise min fall max fall min} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
            # A tied output has no arrival
            if {$path eq "NULL" || [catch {lappend line [sta::time_sta_ui [$path arrival]]}]} {
                lappend line nan
            }
        }
        puts $arrivals [join $line " "]
    }
    close $arrivals
    exit
}

# Unconstrained endpoints and missing clocks. A clock gate whose test enable is held at 1 passes
# only the falling edge in OpenSTA, and check_setup never reports its registers as unclocked, so
# both clock edges are looked for at every register.
if {![llength [all_clocks]]} {
    puts "Error: no clock in the $mode constraints"
}
check_setup -verbose
set edgeless {}
foreach pin [all_registers -clock_pins] {
    foreach property {arrival_max_rise arrival_max_fall} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
            lappend edgeless [get_full_name $pin]
            break
        }
    }
}
if {[llength $edgeless]} {
    puts "Error: [llength $edgeless] of [llength [all_registers -clock_pins]] register clock pins without both clock edges, such as [lindex $edgeless 0]"
}
puts "check_views: setup checked"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
