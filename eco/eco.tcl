# Bit-bucket ECO on the frozen routed database: logic patch, placement, repair and incremental routing
set_thread_count $::env(FLOW_THREADS)
read_db $::env(VARIANT_START)
source flow/corners.tcl
source flow/figures.tcl
source flow/eco_route.tcl
eco_route_baseline variant
set block [ord::get_db_block]

# Parasitics of the start database from a session of its own, since extraction here would rewrite
# the wires that this stage keeps. The constraints come between two reads, as in the final report.
remove_fillers
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VARIANT_SPEF)
}
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VARIANT_SPEF)
}
report_figures "variant start"

# Pins of every net and place of every cell, to find what the ECO changes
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

# The incremental router follows every net that the patch and the repair touch
global_route -start_incremental

# Logic patch: new cells at the mean place of what they connect to, reconnected register
# inputs, and the gates that then drive nothing
set db [ord::get_db]
set patch [open $::env(VARIANT_PATCH)]
set added {}
set removals {}
while {[gets $patch line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master x y
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set width [[$inst getMaster] getWidth]
            set height [[$inst getMaster] getHeight]
            $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
        net {
            odb::dbNet_create $block [lindex $words 1]
        }
        connect {
            lassign $words - name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect [$block findNet $net_name]
        }
        remove {
            lappend removals [$block findInst [lindex $words 1]]
        }
        default {
            error "variant: cannot read patch line: $line"
        }
    }
}
close $patch
foreach inst $removals {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load getInst] ni $removals} {
                error "variant: [$inst getName] still drives [[$load getInst] getName]"
            }
        }
        if {[llength [$net getBTerms]]} {
            error "variant: [$inst getName] still drives a port"
        }
    }
}
set touched {}
foreach inst $removals {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
    odb::dbInst_destroy $inst
}

# Nets that the removals left without pins go, with their wires
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "variant: [llength $added] cells added, [llength $removals] removed, $emptied nets emptied"

# Only the new cells move while they are legalized, and none of them abuts a kept cell, so that
# no kept cell's pins lose access points to a new neighbour. (The frozen design's second repair
# round stopped in pin access, DRT-1231, on a kept cell with no new neighbour as well, so this is
# a precaution, not the cure of that stop.) The patch's and the repair's new cells have plain names.
proc legalize_changed {before} {
    set locked {}
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $before $name] && [lindex [dict get $before $name] 3] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {![string match {*\\*} $name]} {
            lappend padded $name
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    }
    detailed_placement -max_displacement $::env(CTS_MAX_DISPLACEMENT)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_changed $before
report_figures "variant patched"

# Slew and capacitance, then setup and hold at their corners. The global routes of the routed
# nets stand in for their wires while the repair estimates new ones. The frozen design closed
# with the margins of its own repair stage, so this repair takes only what misses outright, and
# the change stays the patch's size.
repair_design -slew_margin $::env(VARIANT_SLEW_MARGIN) -cap_margin $::env(VARIANT_CAP_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)
unset_dont_use $::env(CTS_HOLD_CELLS)
repair_timing -setup -hold -setup_margin $::env(VARIANT_SETUP_MARGIN) -hold_margin $::env(VARIANT_HOLD_MARGIN) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION) -verbose
legalize_changed $before

# Nets with new pins or a new, resized or moved cell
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
puts "variant: [dict size $changed] nets changed, [llength $cells] cells new, resized or moved"

# Only the changed nets lose their wires; every other net keeps the frozen route
route_changed_nets [dict keys $changed] variant
filler_placement $::env(DRT_FILL_CELLS)
check_placement -verbose
global_connect
if {![design_is_routed -verbose]} {
    error "variant: nets left unrouted"
}

# The routed database goes to a session of its own (eco/restore.tcl), which gives back start wires
# to the nets that the router on the whole database changed without need and writes the outputs:
# this session keeps the router's memory
write_db $::env(VARIANT_ROUTED)
