# Clock trees, then timing repair at both corners
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/figures.tcl
read_sdc flow/rde_flow.sdc
set block [ord::get_db_block]

# Clock source nets and the registers that sit on them ungated
set source_nets {}
foreach clock [get_clocks *] {
    foreach port [get_property $clock sources] {
        lappend source_nets [[$block findBTerm [get_full_name $port]] getNet]
    }
}
set core_net [[$block findBTerm clk] getNet]
set ungated {}
foreach iterm [$core_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend ungated [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
}

# The tree builder would give the macros a tree of their own, clocked well before the
# registers. We take their clock pins off the net here and hang them on the register tree below.
set macro_pins {}
foreach net $source_nets {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_pins] macro clock pins set aside"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load

# Each macro clock pin gets a buffer of its own beside it, a twin of the leaf buffers, fed from
# the net two levels above the nearest ungated register. A macro clock pin loads 25 fF, as much
# as a whole leaf of registers, and the wire to it is long. Hung on the parent net of that
# register's leaf buffer, the pin slowed the net's other leaves by 260 ps; a twin fed from there
# clocked the macro 40 to 90 ps after its neighbours, and one level higher it comes level with them.
set registers {}
foreach {name pin} $ungated {
    set inst [$block findInst $name]
    lappend registers [$inst getLocation] [[$inst findITerm $pin] getNet]
}
set count 0
foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance inf
    foreach {location net} $registers {
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    foreach pin [$best getITerms] {
        if {[$pin isOutputSignal]} {
            set leaf_buffer [$pin getInst]
        }
    }
    foreach pin [$leaf_buffer getITerms] {
        if {[$pin isInputSignal]} {
            set parent [$pin getNet]
        }
    }
    foreach pin [$parent getITerms] {
        if {[$pin isOutputSignal]} {
            set parent_buffer [$pin getInst]
        }
    }
    foreach pin [$parent_buffer getITerms] {
        if {[$pin isInputSignal]} {
            set parent [$pin getNet]
        }
    }

    incr count
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clkbuf_$count]
    set net [odb::dbNet_create $block macro_clknet_$count]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} {
            $pin connect $parent
        } elseif {[$pin isOutputSignal]} {
            $pin connect $net
        }
    }
    $iterm connect $net
    puts [format "cts: %s/%s beside %s on %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$leaf_buffer getName] [$parent getName]]
}
detailed_placement
estimate_parasitics -placement
report_figures "cts before repair"

# The tree builder balances a clock gate's branch only coarsely against the free registers: the
# egress entries came 40 ps before the mean, and they are port registers with a 50 ps budget,
# while the run registers came up to 60 ps after it and started the worst setup path. Gates
# whose registers come early get delay buffers in front of their clock pin, and gates whose
# registers come late take their clock from one level further up the tree. A delay that could
# take the gate's latest register past the insertion ceiling is left out: on the second run a
# delayed gate of the run copy set the insertion delay to 530 ps.
proc gated_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
                lappend registers [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $registers
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc latest_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc earliest_arrival {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc buffer_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal]} {
                    return [$input getNet]
                }
            }
        }
    }
    return NULL
}

# Loads on a net, its driver aside. The second run moved gates up onto buffers that then drove
# up to 21 loads, over the fanout limit of the constraints.
proc sink_count {net} {
    return [expr {[$net getITermCount] - 1}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [mean_arrival [all_registers -clock_pins -clock clk -edge_triggered]]
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set delays 0
foreach gate $gates {
    set registers [gated_registers $gate]
    if {![llength $registers]} continue
    set clock_pin [$gate findITerm CLK]
    set steps 0
    while {$steps < $::env(CTS_GATE_STEPS)} {
        set offset [expr {[mean_arrival $registers] - $target}]
        if {$offset < -$::env(CTS_GATE_OFFSET_PS)
            && [latest_arrival $registers] - $offset < $::env(CTS_INSERTION_MAX_PS)} {
            incr delays
            insert_buffer -buffer_cell $::env(CTS_GATE_DELAY_CELL) -load_pins [get_pins [$gate getName]/CLK] \
                -location [lmap value [$gate getLocation] {expr {$value / 1000.0}}] \
                -buffer_name gate_delay_$delays -net_name gate_delay_net_$delays
            [$clock_pin getNet] setSigType CLOCK
        } elseif {$offset > $::env(CTS_GATE_OFFSET_PS)} {
            set net [$clock_pin getNet]
            set parent [buffer_input_net $net]
            if {$parent eq "NULL" || [sink_count $parent] >= $::env(CTS_MAX_FANOUT)} break
            $clock_pin disconnect
            $clock_pin connect $parent
            if {[$net getITermCount] == 1} {
                set buffer [[$net get1stITerm] getInst]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
            }
        } else {
            break
        }
        incr steps
        estimate_parasitics -placement
    }
    puts [format "cts: %s, %d registers, %+.1f ps from the mean of %.1f ps after %d steps" \
        [$gate getName] [llength $registers] [expr {[mean_arrival $registers] - $target}] $target $steps]
}

# A gate's own branch can spread as widely as the whole tree: the u_map_front copy gate's 1,381
# registers hang on 85 leaves from x = 33 to 220 um, whose means lay 50 ps apart after routing,
# so the gate could take no delay without its latest leaf passing the ceiling. Each leaf buffer
# of `clk` is therefore balanced on its own: a leaf whose registers come more than
# CTS_LEAF_OFFSET_PS before the mean of all `clk` registers gets a delay buffer in front of its
# input, one a round for up to CTS_LEAF_ROUNDS rounds, under the same insertion ceiling. Late
# leaves stay where they are: taken one level up the tree, their input wires loaded the nets
# above them, and the latest register came 128 ps later. The delays are named delaybuf_leaf_*,
# so that the later stages count them among the tree's own cells.
proc leaf_buffers {} {
    set clk_sinks {}
    foreach pin [all_registers -clock_pins -clock clk -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set clk_sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    }
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[dict exists $clk_sinks $name]} {
                lappend registers [get_pins $name]
            }
        }
        if {[llength $registers]} {
            lappend leaves $inst $registers
        }
    }
    return $leaves
}

set leaf_delays 0
for {set round 1} {$round <= $::env(CTS_LEAF_ROUNDS)} {incr round} {
    set target [mean_arrival [all_registers -clock_pins -clock clk -edge_triggered]]
    set delays_before $leaf_delays
    foreach {leaf registers} [leaf_buffers] {
        set offset [expr {[mean_arrival $registers] - $target}]
        if {$offset < -$::env(CTS_LEAF_OFFSET_PS)
            && [latest_arrival $registers] - $offset < $::env(CTS_INSERTION_MAX_PS)} {
            incr leaf_delays
            insert_buffer -buffer_cell $::env(CTS_GATE_DELAY_CELL) -load_pins [get_pins [$leaf getName]/A] \
                -location [lmap value [$leaf getLocation] {expr {$value / 1000.0}}] \
                -buffer_name delaybuf_leaf_$leaf_delays -net_name delaybuf_leaf_net_$leaf_delays
            [[$leaf findITerm A] getNet] setSigType CLOCK
        }
    }
    estimate_parasitics -placement
    set sinks [all_registers -clock_pins -clock clk -edge_triggered]
    puts [format "cts: leaf round %d, %d delays, clk registers %.1f to %.1f ps (mean %.1f)" \
        $round [expr {$leaf_delays - $delays_before}] \
        [earliest_arrival $sinks] [latest_arrival $sinks] [mean_arrival $sinks]]
    if {$leaf_delays == $delays_before} break
}

# Each macro clock pin comes ahead of the registers that read its outputs and of its neighbours
# by design (specification, clocks). Moving a late gate up can take that away: on the first
# trial of the passes RTL, a run gate moved up captured list-macro data 99 ps before the
# macro's own clock edge, and setup missed by 62 ps after the tree. A macro that comes less
# than CTS_MACRO_ADVANCE_PS ahead of its earliest reader or of its neighbours' mean takes its
# twin buffer's input from one level further up; one more than 100 ps ahead of its neighbours
# gets a delay buffer in front of the twin, never as the last step, so that a delay that
# comes too close to a reader is taken back by the next step. The readers' mean was the
# reference on the closing run's first attempt and hid its earliest reader: a list macro
# delayed to 415 ps launched into a run_pair register clocked at 380 ps, and setup missed by
# 45 ps after global route.
set macro_registers {}
foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![[$inst getMaster] isBlock]} {
        lappend macro_registers [$inst getLocation] $pin
    }
}
proc nearest_registers {x y count} {
    set ranked {}
    foreach {location pin} $::macro_registers {
        lappend ranked [list [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}] $pin]
    }
    return [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}
proc macro_advance {clock_pin neighbours readers} {
    set reference [mean_arrival $neighbours]
    if {[llength $readers]} {
        set reference [expr {min($reference, [earliest_arrival $readers])}]
    }
    return [expr {$reference - [get_property $clock_pin arrival_max_rise]}]
}
# Registers that the macro's outputs reach through logic, found in the database
set register_cells {}
foreach cell [all_registers -cells] {
    dict set register_cells [[sta::sta_to_db_inst $cell] getName] 1
}
proc macro_readers {macro} {
    set readers {}
    set seen {}
    set nets [lmap iterm [$macro getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[dict exists $::register_cells [$inst getName]]} {
                dict set readers [$inst getName] 1
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict keys $readers]
}
set twin_delays 0
set macro_references {}
foreach iterm $macro_pins {
    set macro [$iterm getInst]
    set clock_pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    set neighbours [nearest_registers $x $y 16]
    set readers [lmap name [macro_readers $macro] {get_pins -quiet $name/CLK}]
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set twin [$pin getInst]
        }
    }
    foreach pin [$twin getITerms] {
        if {[$pin isInputSignal]} {
            set twin_input $pin
        }
    }
    set steps 0
    while {$steps < $::env(CTS_GATE_STEPS)} {
        set arrival [get_property $clock_pin arrival_max_rise]
        if {[macro_advance $clock_pin $neighbours $readers] < $::env(CTS_MACRO_ADVANCE_PS)} {
            set net [$twin_input getNet]
            set parent [buffer_input_net $net]
            if {$parent eq "NULL" || [sink_count $parent] >= $::env(CTS_MAX_FANOUT)} break
            $twin_input disconnect
            $twin_input connect $parent
            if {[$net getITermCount] == 1} {
                odb::dbInst_destroy [[$net get1stITerm] getInst]
                odb::dbNet_destroy $net
            }
        } elseif {$arrival < [mean_arrival $neighbours] - 100 && $steps < $::env(CTS_GATE_STEPS) - 1} {
            incr twin_delays
            insert_buffer -buffer_cell $::env(CTS_GATE_DELAY_CELL) -load_pins [get_pins [$twin getName]/A] \
                -location [lmap value [$twin getLocation] {expr {$value / 1000.0}}] \
                -buffer_name twin_delay_$twin_delays -net_name twin_delay_net_$twin_delays
            [$twin_input getNet] setSigType CLOCK
        } else {
            break
        }
        incr steps
        estimate_parasitics -placement
    }
    puts [format "cts: %s clock %.1f ps ahead of its readers and neighbours (%d readers) after %d steps" \
        [$macro getName] [macro_advance $clock_pin $neighbours $readers] [llength $readers] $steps]
    lappend macro_references $clock_pin $neighbours $readers
}

# A twin stands beside its macro, so that the macro pin's 25 fF does not hang at the far end of a
# long wire, but the wire to the twin then loads the tree net that feeds it. Moved up onto the
# register tree's upper nets, the twins' wires of up to 200 um to the macro rows delayed every
# ungated register below those nets: with leaf balancing, the latest register came at 547 ps
# and the `clk` registers spread over 120 ps. The first cell of each macro's chain that lies
# more than CTS_MACRO_ISOLATE_UM from the driver of its net therefore gets a buffer beside that
# driver, which takes the wire off the tree net. On that database it took the latest register
# to 498 ps and the spread to 70 ps, every macro still ahead of its neighbours.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
# The first cell of a macro's clock chain: its twin, a delay in front of the twin, or the buffer
# that isolates them
proc chain_head {macro_pin} {
    set head [net_driver_inst [$macro_pin getNet]]
    set driver [net_driver_inst [[$head findITerm A] getNet]]
    while {$driver ne "NULL" && ([string match twin_delay_* [$driver getName]]
                                 || [string match delaybuf_macro_* [$driver getName]])} {
        set head $driver
        set driver [net_driver_inst [[$head findITerm A] getNet]]
    }
    return $head
}
set isolations 0
foreach iterm $macro_pins {
    set head [chain_head $iterm]
    set driver [net_driver_inst [[$head findITerm A] getNet]]
    if {$driver eq "NULL"} continue
    lassign [$head getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {$distance <= $::env(CTS_MACRO_ISOLATE_UM)} continue
    incr isolations
    insert_buffer -buffer_cell $::env(CTS_BUFFERS) -load_pins [get_pins [$head getName]/A] \
        -location [list [expr {$driver_x / 1000.0 + 1.5}] [expr {$driver_y / 1000.0}]] \
        -buffer_name delaybuf_macro_$isolations -net_name delaybuf_macro_net_$isolations
    [[$head findITerm A] getNet] setSigType CLOCK
    puts [format "cts: %s %.1f um from %s, isolated" [$head getName] $distance [$driver getName]]
}
estimate_parasitics -placement
set sinks [all_registers -clock_pins -clock clk -edge_triggered]
puts [format "cts: %d macro chains isolated, clk registers %.1f to %.1f ps (mean %.1f)" $isolations \
    [earliest_arrival $sinks] [latest_arrival $sinks] [mean_arrival $sinks]]

# The isolating buffer is a stage more in its macro's clock, and on that database it left four
# macros behind their earliest reader at SS and two behind their neighbours at FF. It sits beside
# a driver on the net above, so taking its clock from one level further up adds no long wire:
# a macro less than CTS_MACRO_ADVANCE_PS ahead moves its isolating buffer up, as the twins moved
# before, unless that takes it more than 100 ps ahead of its neighbours.
foreach {clock_pin neighbours readers} $macro_references {
    set head [chain_head [sta::sta_to_db_pin $clock_pin]]
    set steps 0
    while {[string match delaybuf_macro_* [$head getName]] && $steps < $::env(CTS_GATE_STEPS)
           && [macro_advance $clock_pin $neighbours $readers] < $::env(CTS_MACRO_ADVANCE_PS)} {
        set input [$head findITerm A]
        set net [$input getNet]
        set parent [buffer_input_net $net]
        if {$parent eq "NULL" || [sink_count $parent] >= $::env(CTS_MAX_FANOUT)} break
        $input disconnect
        $input connect $parent
        estimate_parasitics -placement
        if {[mean_arrival $neighbours] - [get_property $clock_pin arrival_max_rise] > 100} {
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            break
        }
        incr steps
    }
    puts [format "cts: %s clock %.1f ps ahead of its readers and neighbours, isolated chain up %d steps" \
        [get_full_name $clock_pin] [macro_advance $clock_pin $neighbours $readers] $steps]
}
set sinks [all_registers -clock_pins -clock clk -edge_triggered]
puts [format "cts: clk registers %.1f to %.1f ps (mean %.1f)" \
    [earliest_arrival $sinks] [latest_arrival $sinks] [mean_arrival $sinks]]
detailed_placement

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
estimate_parasitics -placement
report_figures "cts, constraints again"

# Every macro data input needs about 50 ps of hold at FF. Delay cells meet that with one cell
# a pin, where plain buffers took five and crowded the macro edges, so we free them for repair.
unset_dont_use $::env(CTS_HOLD_CELLS)
repair_timing -setup -hold -setup_margin $::env(CTS_SETUP_MARGIN) -hold_margin $::env(CTS_HOLD_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION) -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT) -verbose

# Hold buffers crowd the staging registers at the macro pins, and the legalizer's default
# search window is too small for them there
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
report_cts

# Mirroring follows in a session of its own (flow/cts_mirror.tcl)
write_db $::env(STAGE_TREE)
