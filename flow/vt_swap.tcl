# Threshold-voltage swaps on the routed database. The R, L and SL flavours of a cell differ only in
# their implant layers (checked here for each pair of masters), so no wire moves and the extraction
# stands. A swap is kept only if it mends its own miss and leaves the other checks no worse.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/figures.tcl
set block [ord::get_db_block]

# The constraints come between two reads of the parasitics, as in the repair rounds
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
report_figures "vt before the swaps"

# Flavours from slowest to fastest; a master's name ends in one of them
set flavours {R L SL}

proc flavour_of {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
        return [list $stem $flavour]
    }
    return {}
}

# Outline, pin shapes and metal obstructions of a master. The flavours differ in their implant
# obstructions only, which no wire sees.
proc footprint {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shapes [$mterm getName] [lsort $boxes]
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getType] in {ROUTING CUT}} {
            lappend shapes obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    return $shapes
}

# The master one flavour faster (+1) or slower (-1) than an instance's, if it has the same
# footprint; otherwise NULL
proc twin {inst step} {
    set master [$inst getMaster]
    set parts [flavour_of [$master getName]]
    if {![llength $parts]} {
        return NULL
    }
    lassign $parts stem flavour
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return NULL
    }
    set other [[ord::get_db] findMaster $stem[lindex $::flavours $index]]
    if {$other eq "NULL"} {
        return NULL
    }
    if {[footprint $master] ne [footprint $other]} {
        puts "vt: [$master getName] and [$other getName] differ in footprint, not swapped"
        return NULL
    }
    return $other
}

# The clock tree's own cells keep their flavour: a swap there moves the arrival at every sink
proc swappable {inst} {
    if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
        return 0
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 0
    }
    return 1
}

proc state {} {
    return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
        [sta::max_slew_violation_count]]
}

set ::swaps {}
# A swap by the timer's own command, on the timer's instance, so that the timing updates
proc swap {cell master} {
    replace_cell $cell [$master getName]
}

# Data-path instances of a path end, the largest stage delay first
proc path_instances {path_end} {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set cell [get_cells -quiet -of_objects $pin]
        if {$previous ne "" && $cell ne ""} {
            set inst [sta::sta_to_db_inst $cell]
            if {[swappable $inst]} {
                dict set stages [$inst getName] [list $cell [expr {$arrival - $previous}]]
            }
        }
        set previous $arrival
    }
    return [lmap stage [lsort -real -decreasing -index 1 [dict values $stages]] {lindex $stage 0}]
}

# One kind of repair: kind is setup or hold. A swap stands if the end's own slack improves and the
# other check's worst slack and total negative slack, and the slew misses, are no worse.
proc repair_kind {kind rounds} {
    if {$kind eq "setup"} {
        set delay max; set scene slow; set step 1
    } else {
        set delay min; set scene fast; set step -1
    }
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100 \
            -endpoint_path_count 1 -slack_max -0.0001 -sort_by_slack]
        if {![llength $ends]} {
            break
        }
        # Path ends die with the next search, so their pins and cells are taken first
        set work [lmap end $ends {list [get_property $end endpoint] [path_instances $end]}]
        set progress 0
        foreach item $work {
            lassign $item endpoint cells
            foreach cell $cells {
                set inst [sta::sta_to_db_inst $cell]
                set slack [end_slack $endpoint $delay $scene]
                if {$slack >= 0} break
                set other [twin $inst $step]
                if {$other eq "NULL"} continue
                set before [state]
                set old [$inst getMaster]
                swap $cell $other
                set after [state]
                if {[end_slack $endpoint $delay $scene] > $slack && [no_worse $kind $before $after]} {
                    lappend ::swaps [list $kind [$inst getName] [$old getName] [$other getName] [get_full_name $endpoint]]
                    incr kept
                    incr progress
                } else {
                    swap $cell $old
                }
            }
        }
        if {!$progress} {
            break
        }
    }
    return $kept
}

# Worst slack at one end over every path group (a reset's own group comes first otherwise)
proc end_slack {pin delay scene} {
    set worst 1e30
    foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc no_worse {kind before after} {
    lassign $before setup_ws setup_tns hold_ws hold_tns slews
    lassign $after setup_ws2 setup_tns2 hold_ws2 hold_tns2 slews2
    if {$slews2 > $slews} {
        return 0
    }
    if {$kind eq "setup"} {
        return [expr {$hold_ws2 >= min($hold_ws, 0.0) && $hold_tns2 >= $hold_tns}]
    }
    return [expr {$setup_ws2 >= min($setup_ws, 0.0) && $setup_tns2 >= $setup_tns}]
}

# Pins over the slew limit take a faster driver on their net
proc repair_slew {} {
    set kept 0
    set report [file join $::env(BUILD) vt.slew.rpt]
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set drivers {}
    foreach line $lines {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -quiet -of_objects $driver]
            if {$cell ne ""} {
                dict set drivers [get_full_name $cell] $cell
            }
        }
    }
    foreach cell [dict values $drivers] {
        set inst [sta::sta_to_db_inst $cell]
        if {![swappable $inst]} continue
        set other [twin $inst 1]
        if {$other eq "NULL"} continue
        set before [state]
        set old [$inst getMaster]
        swap $cell $other
        set after [state]
        lassign $before setup_ws setup_tns hold_ws hold_tns slews
        lassign $after setup_ws2 setup_tns2 hold_ws2 hold_tns2 slews2
        if {$slews2 < $slews && $hold_ws2 >= min($hold_ws, 0.0) && $hold_tns2 >= $hold_tns
            && $setup_ws2 >= min($setup_ws, 0.0)} {
            lappend ::swaps [list slew [$inst getName] [$old getName] [$other getName] {}]
            incr kept
        } else {
            swap $cell $old
        }
    }
    return $kept
}

puts "vt: before: [state] (setup WS, TNS; hold WS, TNS; slew misses)"
puts "vt: [repair_slew] swaps for slew: [state]"
puts "vt: [repair_kind setup 4] swaps for setup: [state]"
puts "vt: [repair_kind hold 4] swaps for hold: [state]"
puts "vt: [repair_slew] more swaps for slew: [state]"
foreach record $::swaps {
    puts "vt: swap [join $record { }]"
}
puts "vt: [llength $::swaps] cells swapped"
report_figures "vt"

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
