# Repair on the routed, extracted design, then detailed routing again
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/figures.tcl
set block [ord::get_db_block]

# Extracted parasitics for both corners. ASAP7 has one set of extraction rules.
define_process_corner -ext_model_index 0 extracted
proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# As in the final report, the constraints come between two reads, so that the port budgets
# pick their reference registers on the extracted tree
remove_fillers
read_extracted $::env(BUILD)/eco.before.spef
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD)/eco.before.spef
}
report_figures "eco before repair"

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
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        incr cells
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
puts "eco: [dict size $changed] nets changed, $cells cells new, resized or moved"

# On a routed database the detailed router took the existing wires for obstacles: its pin access
# failed on untouched flops (DRT-1231), and its first pass counted 762,000 markers. So every net
# loses its wires and is routed again along its global route, which the incremental global route
# has updated for the changed nets.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(BUILD)/eco.congestion.rpt

# Routing and fill
set_thread_count $::env(DRT_THREADS)
set_routing_layers -signal [join $::env(ROUTING_LAYERS) -] -clock [join $::env(ROUTING_LAYERS_CLOCK) -]
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $::env(BUILD)/eco.drc.rpt -verbose 1
check_antennas -report_file $::env(BUILD)/eco.antenna.rpt
filler_placement $::env(DRT_FILL_CELLS)
check_placement -verbose
global_connect
if {![design_is_routed -verbose]} {
    error "eco: nets left unrouted"
}

# Timing of the result on its own extraction
read_extracted $::env(BUILD)/eco.after.spef
report_figures "eco"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(BUILD)/eco.timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(BUILD)/eco.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(BUILD)/eco.timing.rpt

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
