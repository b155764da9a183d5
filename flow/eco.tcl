# Repair on the routed, extracted design, then detailed routing of the nets it touched. The
# stage runs twice (ECO_ROUND): "eco" on the first detailed route, and "touchup" on the
# extraction of the first round's result, which repairs only if something misses outright.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/figures.tcl
source flow/eco_route.tcl
eco_route_baseline $::env(ECO_ROUND)
set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# The parasitics come from an extract stage, since extraction in this session would rewrite the
# wires that this stage keeps. As in the final report, the constraints come between two reads,
# so that the port budgets pick their reference registers on the extracted tree.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(STAGE_SPEF)
}
report_figures "$round before repair"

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

# A round that finds no outright miss (setup, hold, slew, capacitance) writes its input again
set misses [list setup [expr {[worst_slack -max] < 0}] hold [expr {[worst_slack -min] < 0}] \
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]]
puts "$round: outright misses before repair: $misses"
if {$::env(ECO_REPAIR_ONLY_MISSES) && ![tcl::mathop::+ {*}[dict values $misses]]} {
    puts "$round: nothing misses outright; the input database stands"
    write_result
    exit
}
remove_fillers

# Pins of every net and place of every cell, to count what the repair changes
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
set before [layout_snapshot]

# Slew and capacitance first, then setup and hold at their corners. The global routes of the
# routed nets stand in for their wires while the repair estimates new ones.
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)
unset_dont_use $::env(CTS_HOLD_CELLS)
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose

# Only new and resized cells may move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lindex [dict get $before [$inst getName]] 3] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets with new pins or a moved or resized cell, for the record
set after [layout_snapshot]
set changed {}
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend cells $name
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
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

# The changed nets lose their wires and are routed again (flow/eco_route.tcl)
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

