# CI checks on the stitched global placement: constraints, macros and supplies
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/libraries.tcl
set block [ord::get_db_block]
set failures 0

# Constraints of one mode; a name that matches nothing warns, and the make rule fails on it
puts "ci: constraints $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks]} {
    puts "ci: check_setup has findings"
    incr failures
}

# Both edges of a clock at every register. A clock gate whose test enable is held at 1 passes
# only the falling edge in OpenSTA, and check_setup never reports its registers as unclocked.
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
puts "ci: [llength [all_registers -clock_pins]] register clock pins, [llength $edgeless] without both clock edges"
if {[llength $edgeless]} {
    puts "ci: no clock edge at [lrange $edgeless 0 4]"
    incr failures
}
report_worst_slack -max -digits 1

# Macros: fixed, inside the core, apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "ci: macro $name is not fixed"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "ci: macro $name lies outside the core"
        incr failures
    }
    if {[$inst getOrient] ni {R0 MY}} {
        puts "ci: macro $name has orientation [$inst getOrient]"
        incr failures
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "ci: macro $name overlaps $other"
            incr failures
        }
    }
    lappend boxes $name $box
}

# Supplies: every supply pin already on its net, and each net one connected grid (the cells
# are not legalized yet, so their rail contacts are checked after detailed placement)
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            puts "ci: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
            incr failures
        }
    }
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

if {$failures} {
    error "ci: $failures failures"
}
puts "ci: passed"
