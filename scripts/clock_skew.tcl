# Register skew, macro clock offsets and insertion delay, one corner a session

# Inputs and limits
set corner $::env(VIEW_CORNER)
set database build/flow/final.odb
if {[info exists ::env(STAGE_INPUT)]} {
    set database $::env(STAGE_INPUT)
}
set parasitics [file dirname $database]/views/rde_top_$corner.spef
if {[info exists ::env(SKEW_PARASITICS)]} {
    set parasitics $::env(SKEW_PARASITICS)
}
# {clock {skew insertion}} in ps
set limits {clk {100 500} pclk {200 1000}}
if {[info exists ::env(SKEW_LIMITS)]} {
    set limits [dict merge $limits $::env(SKEW_LIMITS)]
}
# Macro clock pins against the mean of their 16 nearest registers, {earliest latest} in ps
set macro_window {-100 0}
if {[info exists ::env(SKEW_MACRO_WINDOW)]} {
    set macro_window $::env(SKEW_MACRO_WINDOW)
}
set macro_clock clk
set macro_count 15
if {[info exists ::env(SKEW_MACROS)]} {
    set macro_count $::env(SKEW_MACROS)
}
puts "clock_skew: corner $corner, database $database"
dict for {clock limit} $limits {
    puts "clock_skew: $clock skew at most [lindex $limit 0] ps, insertion delay at most [lindex $limit 1] ps"
}
puts "clock_skew: $macro_count macros on $macro_clock, each [lindex $macro_window 0] to [lindex $macro_window 1] ps from its nearest registers"

read_db $database
source flow/corners.tcl

# Parasitics
if {$parasitics eq "global_routing" || $parasitics eq "placement"} {
    estimate_parasitics -$parasitics
    puts "clock_skew: parasitics estimated from the [dict get {global_routing "global routes" placement placement} $parasitics]"
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
    puts "clock_skew: parasitics read from $parasitics"
} else {
    error "clock_skew: no parasitics at $parasitics"
}

# The port budgets play no part in the clock arrivals, so the constraints are read before
# the clocks are propagated and skip the search for their reference registers
read_sdc constraints/rde_func.sdc
set_propagated_clock [all_clocks]

# Sinks and clock gates
set macro_cells {}
foreach master $::env(MACRO_NAMES) {
    lappend macro_cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $master"]
}
set macro_pins [get_pins -quiet -of_objects $macro_cells -filter is_clock]
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_full_name $pin] ni $macro_names} {
        lappend register_pins $pin
    }
}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
set gate_pins [get_pins -quiet -of_objects $gates -filter is_clock]

# Late arrival of the rising edge at each clock pin, derate included
set failures {}
set macros_reached {}
foreach {kind pins} [list registers $register_pins macros $macro_pins gates $gate_pins] {
    foreach pin $pins {
        set name [get_full_name $pin]
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e30} {
            lappend failures "$name has no single propagated clock (clocks {$clocks}, arrival $arrival)"
            continue
        }
        set clock [lindex $clocks 0]
        lappend arrivals($clock,$kind) $arrival
        if {$kind ne "gates"} {
            lappend arrivals($clock,all) $arrival
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend places($clock,$kind) $x $y $arrival $name
        }
        if {$kind eq "macros" && $clock eq $macro_clock} {
            dict set macros_reached [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}

# Summary
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
puts ""
puts [format "%-6s %-11s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock [lsort -unique [concat [dict keys $limits] [lmap key [array names arrivals] {lindex [split $key ,] 0}]]] {
    foreach kind {registers macros all gates} {
        set values {}
        if {[info exists arrivals($clock,$kind)]} {
            set values $arrivals($clock,$kind)
        }
        set label [dict get {registers registers macros "macro pins" all "all sinks" gates "clock gates"} $kind]
        if {![llength $values]} {
            puts [format "%-6s %-11s %6d" $clock $label 0]
            set figures($clock,$kind) {}
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "%-6s %-11s %6d %8.1f %8.1f %8.1f %8.1f" $clock $label [llength $values] $low $mean $high [expr {$high - $low}]]
        set figures($clock,$kind) [list [llength $values] $low $high]
    }

    # Each macro against the mean of the 16 registers nearest its clock pin
    if {[info exists places($clock,macros)] && [info exists places($clock,registers)]} {
        foreach {mx my marrival mname} $places($clock,macros) {
            set ranked {}
            foreach {x y arrival name} $places($clock,registers) {
                lappend ranked [list [expr {abs($x - $mx) + abs($y - $my)}] $arrival]
            }
            set group [lrange [lsort -real -index 0 $ranked] 0 15]
            set offset [expr {$marrival - [tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
            set far [expr {double([lindex $group end 0]) / $dbu}]
            puts [format "%-6s macro pin %-55s %+6.1f ps from its 16 nearest registers (within %.1f um)" $clock $mname $offset $far]
            if {$clock eq $macro_clock && ($offset < [lindex $macro_window 0] || $offset > [lindex $macro_window 1])} {
                lappend failures [format "%s is %+.1f ps from its nearest registers, outside %s to %s ps" \
                    $mname $offset {*}$macro_window]
            }
        }
    }
}
puts ""

# Limits
dict for {clock limit} $limits {
    lassign $limit skew_limit insertion_limit
    if {![llength $figures($clock,registers)]} {
        lappend failures "$clock reaches no register"
    }
    if {![llength $figures($clock,all)]} continue
    lassign $figures($clock,registers) count low high
    if {$high - $low > $skew_limit} {
        lappend failures [format "%s register skew %.1f ps is over %s ps" $clock [expr {$high - $low}] $skew_limit]
    }
    lassign $figures($clock,all) count low high
    if {$high > $insertion_limit} {
        lappend failures [format "%s insertion delay %.1f ps is over %s ps" $clock $high $insertion_limit]
    }
}
if {[llength $macro_cells] != $macro_count} {
    lappend failures "[llength $macro_cells] macros in the design, not $macro_count"
}
if {[dict size $macros_reached] != $macro_count} {
    lappend failures "$macro_clock reaches [dict size $macros_reached] macros, not $macro_count"
}

foreach failure [lrange $failures 0 19] {
    puts "clock_skew: $failure"
}
if {[llength $failures] > 20} {
    puts "clock_skew: [expr {[llength $failures] - 20}] more failures"
}
if {[llength $failures]} {
    puts "CLOCK-SKEW FAIL"
    exit 1
}
puts "CLOCK-SKEW PASS"
