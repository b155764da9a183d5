# Threshold-voltage swaps on the routed database. The R, L and SL flavours of a cell differ only in
# their implant layers (checked here for each pair of masters), so no wire moves and the extraction
# stands. A swap is kept only if it mends its own miss and leaves the other checks no worse. Clock
# cells come first, for the clock arrivals (balance_clocks), then data-path cells for slew, setup and hold.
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

# The data-path swaps leave the clock tree's own cells alone: a swap there moves the arrival at every
# sink below it, which only the clock search (balance_clocks) weighs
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
# other check's worst slack and total negative slack, and the slew misses, are no worse. Setup is
# repaired up to VT_SETUP_MARGIN, for the difference between the flow's extraction and sign-off's;
# hold up to 0, since VT_CLOCK_HOLD_FLOOR already keeps its margin.
proc repair_kind {kind rounds} {
    if {$kind eq "setup"} {
        set delay max; set scene slow; set step 1; set margin $::env(VT_SETUP_MARGIN)
    } else {
        set delay min; set scene fast; set step -1; set margin 0.0
    }
    set kept 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100 \
            -endpoint_path_count 1 -slack_max [expr {$margin - 0.0001}] -sort_by_slack]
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
                if {$slack >= $margin} break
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
    return [expr {$setup_ws2 >= min($setup_ws, 0.0) - 0.05 && $setup_tns2 >= $setup_tns - $::env(VT_CLOCK_TNS_STEP)}]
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

# Clock arrivals by flavour. On the second round's result the ungated register tree reached its
# registers about 50 ps after the gated trees (means 468 and 418 ps at SS), so its port registers
# stood up to 60 ps after the mean clock arrival, where the port budgets allow 50 (run record *Both
# repair rounds with the held route, the vt stage, and sign-off*). A clock cell's flavour moves the
# arrival at every register below it by a few picoseconds with no wire moved, so this step swaps
# clock cells, one flavour at a time, until the registers lie in their bands around the mean:
# port registers within VT_CLOCK_PORT_BAND, every register within VT_CLOCK_BAND (half the
# register skew of our own clock check), at SS (late arrivals) and at FF (early arrivals).
# A swap stands only if it lowers the registers' excess over their bands and leaves setup, hold
# (down to VT_CLOCK_HOLD_FLOOR), the slew misses and the largest clock-pin slew no worse.
proc input_clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# Clock cells from a sink's clock pin up to the clock port
proc clock_path {iterm} {
    set cells {}
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL" || [lsearch -exact $cells $driver] >= 0} {
            break
        }
        lappend cells $driver
        set iterm [input_clock_iterm $driver]
    }
    return $cells
}

# The sinks of clock clk: its registers, their clock pins and whether they sit on port paths, and
# after them the macro clock pins, each with its VT_CLOCK_MACRO_GROUP nearest registers, as our own
# clock check groups them
proc clock_registers {} {
    set port_cells {}
    foreach port [get_ports $::env(VT_CLOCK_PORTS)] {
        if {[get_property $port direction] eq "input"} {
            set pins [get_fanout -from $port -endpoints_only -flat]
        } else {
            set pins [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin [get_pins -quiet $pins] {
            dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    set ::clock_pins {}
    set ::clock_port {}
    set ::clock_iterms {}
    set ::clock_index {}
    set places {}
    foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
        set cell [get_cells -of_objects $pin]
        if {![string match {*DFF*} [get_property $cell ref_name]] && ![string match {SDF*} [get_property $cell ref_name]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        lappend ::clock_pins $pin
        lappend ::clock_port [dict exists $port_cells [get_full_name $cell]]
        dict set ::clock_index $iterm [llength $::clock_iterms]
        lappend ::clock_iterms $iterm
        lassign [$iterm getAvgXY] found x y
        lappend places [list $x $y]
    }
    set ::register_count [llength $::clock_pins]
    set ::macro_groups {}
    foreach master $::env(MACRO_NAMES) {
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
            foreach pin [get_pins -quiet -of_objects $cell -filter is_clock] {
                if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "clk"} continue
                set iterm [sta::sta_to_db_pin $pin]
                lassign [$iterm getAvgXY] found mx my
                set ranked {}
                set index 0
                foreach place $places {
                    lassign $place x y
                    lappend ranked [list [expr {abs($x - $mx) + abs($y - $my)}] $index]
                    incr index
                }
                set group [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$::env(VT_CLOCK_MACRO_GROUP) - 1}]] {
                    lindex $entry 1
                }]
                lappend ::clock_pins $pin
                lappend ::clock_port 0
                dict set ::clock_index $iterm [llength $::clock_iterms]
                lappend ::clock_iterms $iterm
                lappend ::macro_groups $group
            }
        }
    }
    puts "vt: $::register_count registers of clk, [tcl::mathop::+ {*}$::clock_port] of them on port paths,\
        [llength $::macro_groups] macro clock pins"
}

# Clock arrivals of the registers at SS (late) and FF (early)
proc clock_arrivals {} {
    return [list [lmap pin $::clock_pins {get_property $pin arrival_max_rise}] \
        [lmap pin $::clock_pins {get_property $pin arrival_min_rise}]]
}

# Excess of the sinks over their bands, in ps, at SS and FF; the sinks in excess, largest first, each
# with the way its arrival should go (+1 earlier, -1 later); the worst port deviation, register spread
# and latest macro at each corner. A macro clock pin's band is its designed advance on the mean of its
# nearest registers, 0 to 100 ps (the specification, section Clocks), less VT_CLOCK_MACRO_MARGIN at
# each end, since the check reads each corner's late arrivals alone and this session its early ones at FF.
proc clock_cost {arrivals} {
    set result {}
    set cost 0.0
    set excess {}
    set low [expr {-100.0 + $::env(VT_CLOCK_MACRO_MARGIN)}]
    set high [expr {-1.0 * $::env(VT_CLOCK_MACRO_MARGIN)}]
    foreach corner {max min} all $arrivals {
        set list [lrange $all 0 [expr {$::register_count - 1}]]
        set mean [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
        set port_dev 0.0
        set index 0
        foreach arrival $list port [lrange $::clock_port 0 [expr {$::register_count - 1}]] {
            set dev [expr {$arrival - $mean}]
            set over [expr {abs($dev) - $::env(VT_CLOCK_BAND)}]
            if {$port} {
                set port_dev [expr {max($port_dev, abs($dev))}]
                set over [expr {max($over, $::env(VT_CLOCK_PORT_WEIGHT) * (abs($dev) - $::env(VT_CLOCK_PORT_BAND)))}]
            }
            if {$over > 0} {
                set cost [expr {$cost + $over}]
                lappend excess [list $index $over [expr {$dev > 0 ? 1 : -1}]]
            }
            incr index
        }
        set latest -1e9
        foreach group $::macro_groups {
            set near [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $list $member}]] / double([llength $group])}]
            set offset [expr {[lindex $all $index] - $near}]
            set latest [expr {max($latest, $offset)}]
            set over [expr {$::env(VT_CLOCK_MACRO_WEIGHT) * max($offset - $high, $low - $offset)}]
            if {$over > 0} {
                set cost [expr {$cost + $over}]
                lappend excess [list $index $over [expr {$offset > $high ? 1 : -1}]]
            }
            incr index
        }
        lappend result $corner [format %.1f $port_dev] [format %.1f [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]] \
            [format %+.1f $latest]
    }
    return [list $cost [lsort -real -decreasing -index 1 $excess] $result]
}

# Indices of the sinks below a clock cell
proc registers_below {inst} {
    if {[info exists ::below($inst)]} {
        return $::below($inst)
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [$load getInst]
            if {[dict exists $::clock_index $load]} {
                lappend found [dict get $::clock_index $load]
            } elseif {[input_clock_iterm $cell] eq $load} {
                lappend found {*}[registers_below $cell]
            }
        }
    }
    set ::below($inst) $found
    return $found
}

# The arrivals after a swap of a clock cell, estimated from the change of arrival at its output:
# each register below it moves by as much
proc arrivals_after {arrivals inst before after} {
    set result {}
    foreach list $arrivals old $before new $after {
        set delta [expr {$new - $old}]
        foreach index [registers_below $inst] {
            lset list $index [expr {[lindex $list $index] + $delta}]
        }
        lappend result $list
    }
    return $result
}

proc output_arrivals {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
        }
    }
}

# The largest slew at the pins that a clock cell drives, at SS
proc load_slew {inst} {
    set slew 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal]} continue
            set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
    }
    return $slew
}

proc clock_swappable {inst} {
    set name [$inst getName]
    return [expr {[string match clkbuf_* $name] || [string match delaybuf_* $name] || [string match macro_clkbuf* $name]
        || [string match gate_delay_* $name] || [string match ICG* [[$inst getMaster] getName]]}]
}

# A clock swap stands if setup, hold and the slew misses are no worse, and the slew at the cell's
# loads is no worse or within the largest clock-cell load slew before the search: a slower flavour
# always raises it, so a bar of no worse held back every swap that would delay registers, such as the
# run registers beside the g_context[2] macro on the first try of the macro band. (The excess is
# judged first, since the clock arrivals alone cost the timer far less than slack.) Setup's worst slack may fall to VT_CLOCK_SETUP_FLOOR and hold's to VT_CLOCK_HOLD_FLOOR, each less
# the timer's rounding (0.05 ps) for setup; setup's total may grow by VT_CLOCK_TNS_STEP.
proc clock_swap_stands {before after slew slew2} {
    lassign $before setup_ws setup_tns hold_ws hold_tns slews
    lassign $after setup_ws2 setup_tns2 hold_ws2 hold_tns2 slews2
    return [expr {$setup_ws2 >= min($setup_ws, $::env(VT_CLOCK_SETUP_FLOOR)) - 0.05
        && $setup_tns2 >= $setup_tns - $::env(VT_CLOCK_TNS_STEP)
        && $hold_ws2 >= min($hold_ws, $::env(VT_CLOCK_HOLD_FLOOR)) && $hold_tns2 >= $hold_tns
        && $slews2 <= $slews && $slew2 <= max($slew, $::clock_slew_cap)}]
}

# Each move takes the sink with the largest excess whose leaf is not yet settled, tries each cell of
# its clock path one flavour towards its band (for a macro clock pin also each cell of its nearest
# registers' paths, the other way), and keeps the swap that lowers the excess most among those that
# stand. A leaf whose sinks no swap helps is settled.
proc balance_clocks {} {
    set start [clock seconds]
    clock_registers
    # The slew that a swap may give a clock cell's loads: VT_CLOCK_MAX_SLEW, or at 0 the largest at the
    # loads of any clock cell before the search, so that the largest clock-pin slew does not grow
    set ::clock_slew_cap $::env(VT_CLOCK_MAX_SLEW)
    if {$::clock_slew_cap == 0} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {[clock_swappable $inst]} {
                set ::clock_slew_cap [expr {max($::clock_slew_cap, [load_slew $inst])}]
            }
        }
    }
    puts "vt: clock swaps may bring the slew at a clock cell's loads up to [format %.1f $::clock_slew_cap] ps at SS"
    set settled {}
    set kept 0
    set arrivals [clock_arrivals]
    set before [state]
    set estimates {}
    set failed {}
    lassign [clock_cost $arrivals] cost excess figures
    puts "vt: clocks before: excess [format %.1f $cost] ps, [llength $excess] sinks out of band;\
        port deviation, register spread and latest macro at SS, FF: $figures"
    for {set move 1} {$kept < $::env(VT_CLOCK_MOVES) && $cost > 0} {incr move} {
        set chosen {}
        foreach item $excess {
            lassign $item index over way
            set iterm [lindex $::clock_iterms $index]
            set leaf [[$iterm getNet] getName]
            if {![dict exists $settled $leaf,$way]} {
                set chosen [list $index $iterm $leaf $way]
                break
            }
        }
        if {![llength $chosen]} {
            break
        }
        lassign $chosen index iterm leaf way
        set sink [[$iterm getInst] getName]
        set candidates [lmap cell [clock_path $iterm] {list $cell $way}]
        if {$index >= $::register_count} {
            foreach member [lindex $::macro_groups [expr {$index - $::register_count}]] {
                foreach cell [clock_path [lindex $::clock_iterms $member]] {
                    lappend candidates [list $cell [expr {-$way}]]
                }
            }
        }
        # The excess of each swap first, estimated, then the slack of the best VT_CLOCK_TRIES until
        # one stands. Until a swap stands, a cell's estimate and a failed judgement are kept, since
        # the sinks after the first share most of its clock path.
        set tried {}
        foreach candidate [lsort -unique $candidates] {
            lassign $candidate cell step
            if {![clock_swappable $cell]} continue
            set other [twin $cell $step]
            if {$other eq "NULL" || [dict exists $failed $cell,$step]} continue
            if {![dict exists $estimates $cell,$step]} {
                set old [$cell getMaster]
                set at [output_arrivals $cell]
                swap [get_cells [$cell getName]] $other
                dict set estimates $cell,$step [lindex [clock_cost [arrivals_after $arrivals $cell $at [output_arrivals $cell]]] 0]
                swap [get_cells [$cell getName]] $old
            }
            set cost2 [dict get $estimates $cell,$step]
            if {$cost2 < $cost - 0.05} {
                lappend tried [list $cell [$cell getMaster] $other $cost2 $step]
            }
        }
        set best {}
        # A leaf is settled once every swap that its estimate favours has failed: a cell far up the
        # tree promises most and fails most often, and on the first try of the macro band the swap of
        # the g_context[2] macro's own buffer (4.6 ps earlier at FF, setup and hold as they were)
        # stood fourth in line and was never judged
        foreach item [lrange [lsort -real -index 3 $tried] 0 [expr {$::env(VT_CLOCK_TRIES) - 1}]] {
            lassign $item cell old other cost2 step
            set slew [load_slew $cell]
            swap [get_cells [$cell getName]] $other
            if {[clock_swap_stands $before [state] $slew [load_slew $cell]]} {
                set best $item
                break
            }
            swap [get_cells [$cell getName]] $old
            dict set failed $cell,$step 1
        }
        if {![llength $best]} {
            if {[llength $tried] <= $::env(VT_CLOCK_TRIES)} {
                dict set settled $leaf,$way 1
            }
            continue
        }
        set before [state]
        set estimates {}
        set failed {}
        lassign $best cell old other
        lappend ::swaps [list clock [$cell getName] [$old getName] [$other getName] $sink]
        incr kept
        set arrivals [clock_arrivals]
        lassign [clock_cost $arrivals] cost excess figures
        puts "vt: clock swap $move: [$cell getName] [$old getName] to [$other getName] for $sink:\
            excess [format %.1f $cost] ps, [llength $excess] out of band; $figures; $before;\
            [expr {[clock seconds] - $start}] s"
    }
    puts "vt: clocks after $kept swaps: excess [format %.1f $cost] ps, [llength $excess] sinks out of band;\
        port deviation, register spread and latest macro at SS, FF: $figures"
    return $kept
}

# The data-path setup swaps come first as well, so that the clock search has setup slack down to
# VT_CLOCK_SETUP_FLOOR to trade: with setup at -3.3 ps in its turn, it stopped 0.3 ps over the register
# skew target (run record *Clock arrivals by flavour, and the ECO with the vt stage*)
puts "vt: before: [state] (setup WS, TNS; hold WS, TNS; slew misses)"
puts "vt: [repair_kind setup 4] swaps for setup ahead of the clocks: [state]"
puts "vt: [balance_clocks] swaps for the clock arrivals: [state]"
# The port budgets count from the mean clock arrival at the registers, which the clock swaps move.
# The constraints are read again, between two reads of the parasitics, so that the port paths are
# repaired against the new mean: on flow 714a14d's final database the fd_valid paths read +0.6 ps
# against the mean that the constraints had found before the swaps, and -3.2 ps in a new session.
read_sdc flow/rde_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
puts "vt: constraints read again for the new mean clock arrival: [state]"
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
