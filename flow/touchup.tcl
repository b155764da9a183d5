# Repair after routing, second round (touchup), on the extraction of the first round's result.
# It hands clock sinks that the tree's clustering left far from their leaf buffer to a nearer leaf
# of the same tree, repairs slew, capacitance, setup and hold where they miss outright, at its own
# margins, and routes the nets it changed (flow/eco_route.tcl). The first round (flow/eco.tcl)
# keeps its own script.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/figures.tcl
source flow/eco_route.tcl
eco_route_baseline touchup
set block [ord::get_db_block]
set round touchup

# The constraints come between two reads of the parasitics, as in the first round
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
report_figures "$round before repair"
puts "$round: outright misses before repair: setup [expr {[worst_slack -max] < 0}]\
    hold [expr {[worst_slack -min] < 0}] slew [sta::max_slew_violation_count]\
    capacitance [sta::max_capacitance_violation_count]"

# Pins of every net and place of every cell, to find what the round changes
proc layout_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        dict set snapshot net:[$net getName] [lsort $pins]
    }
    return $snapshot
}

# Centre of an instance in um
proc inst_center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The first cell above a leaf buffer that is not one of the tree's own buffers: a clock gate, a
# delay or wire buffer, or the clock port's net. Leaves below the same such cell carry the same
# gating and the same delays above them, so a sink may move between them.
proc tree_root {inst} {
    while {[string match clkbuf_* [$inst getName]]} {
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return net:[$net getName]
        }
        set inst [$driver getInst]
    }
    return [$inst getName]
}

# Register clock pins whose leaf buffer is farther than ECO_SINK_REACH um go to the nearest leaf
# buffer of the same tree, if it is within ECO_SINK_NEAR (a fraction) of that distance. On the
# first round's result such leaves gave one leaf 77.9 ps of clock slew at TT (at most 60 ps) on
# registers 38 um off, and one port register 50.7 ps of skew (at most 50 ps) 57 um from its leaf
# (run record *Closing run*). Clock gates and macros keep their leaves.
proc move_far_clock_sinks {reach near} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} continue
        dict lappend leaves [tree_root [$driver getInst]] [list $net {*}[inst_center [$driver getInst]]]
    }
    set moves {}
    foreach root [dict keys $leaves] {
        set group [dict get $leaves $root]
        foreach leaf $group {
            lassign $leaf net leaf_x leaf_y
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"
                    || [string match ICG* [[$inst getMaster] getName]]} continue
                lassign [inst_center $inst] x y
                set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                if {$distance <= $reach} continue
                set best NULL
                set best_distance $distance
                foreach other $group {
                    lassign $other other_net other_x other_y
                    set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                    if {$other_distance < $best_distance} {
                        set best $other_net
                        set best_distance $other_distance
                    }
                }
                if {$best ne "NULL" && $best_distance <= $near * $distance} {
                    lappend moves [list $iterm $net $best $distance $best_distance]
                }
            }
        }
    }
    foreach move $moves {
        lassign $move iterm from to distance new_distance
        $iterm disconnect
        $iterm connect $to
        puts [format "$::round: clock sink %s from %s (%.1f um) to %s (%.1f um)" \
            [[$iterm getInst] getName] [$from getName] $distance [$to getName] $new_distance]
    }
    return [llength $moves]
}

# The database as the stage writes it: the routed database, its DEF and its netlist
proc write_result {} {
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
}

remove_fillers
set before [layout_snapshot]

# The clock sinks first, then slew and capacitance, then setup and hold at their corners. The
# global routes of the routed nets stand in for their wires while the repair estimates new ones.
global_route -start_incremental
puts "$round: [move_far_clock_sinks $::env(ECO_SINK_REACH) $::env(ECO_SINK_NEAR)] clock sinks moved to a nearer leaf"
report_figures "$round after the clock sinks moved"
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)
unset_dont_use $::env(CTS_HOLD_CELLS)
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose

# Only new and resized cells move, and none of them abuts a kept cell, so that no kept cell's pins
# lose access points to a new neighbour. (The route still stopped in pin access, DRT-1231, on kept
# cells without a new neighbour, so this is a precaution, not the cure of those stops.)
set locked {}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before [$inst getName]] && [lindex [dict get $before [$inst getName]] 3] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend placed [$inst getName]
    }
}
# (the repair's new cells have plain names; a resized register keeps its footprint's neighbours)
set padded [lsearch -all -inline -not $placed {*\\*}]
if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets with new pins or a new, moved or resized cell
set after [layout_snapshot]
set changed {}
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend cells $name
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                dict set changed [[$iterm getNet] getName] 1
            }
        }
    }
}
foreach net [$block getNets] {
    set key net:[$net getName]
    if {![dict exists $before $key] || [dict get $before $key] ne [dict get $after $key]} {
        dict set changed [$net getName] 1
    }
}
puts "$round: [dict size $changed] nets changed, [llength $cells] cells new, resized or moved: [lrange $cells 0 9] ..."

route_changed_nets [dict keys $changed] $round
filler_placement $::env(DRT_FILL_CELLS)
check_placement -verbose
global_connect
if {![design_is_routed -verbose]} {
    error "$round: nets left unrouted"
}

# The database is written before the extraction for the timing report, which rewrites its wires
write_result

# Timing of the result on its own extraction
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(BUILD)/$round.after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/$round.after.spef
}
report_figures "$round"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(BUILD)/$round.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(BUILD)/$round.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD)/$round.timing.rpt
