# Routing of the nets that an ECO changed, on a routed database whose session ran
# global_route -start_incremental before the changes. With ECO_ROUTE_ALL at 0 only the named
# nets lose their wires, and the detailed router takes every other wire as it is. With 1 every
# signal net loses its wires and is routed again along its global route.
#
# The router can stop in pin access (DRT-1231) on a pin that the kept wires leave no access to.
# Its Tcl error names no pin, so the pins come from the stage's log. Every net of a named pin's
# cell then loses its wires too, and the route runs again, at most ECO_ROUTE_ROUNDS times.

proc eco_net_of {block word} {
    # A word of the router's message may be a net, an instance pin (inst/pin) or an instance
    set word [string trim $word {.,:;()'"}]
    set net [$block findNet $word]
    if {$net ne "NULL"} {
        return [list $net]
    }
    set iterm [$block findITerm $word]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [list [$iterm getNet]]
    }
    set inst [$block findInst $word]
    if {$inst ne "NULL"} {
        return [lmap iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            $iterm getNet
        }]
    }
    return {}
}

proc eco_destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

proc route_changed_nets {names prefix} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    if {$::env(ECO_ROUTE_ALL)} {
        set nets [$block getNets]
    }
    puts "$prefix: [eco_destroy_wires $nets] nets lose their wires, for [llength $names] changed nets"
    global_route -end_incremental -congestion_report_file $::env(BUILD)/$prefix.congestion.rpt

    set_thread_count $::env(DRT_THREADS)
    set_routing_layers -signal [join $::env(ROUTING_LAYERS) -] -clock [join $::env(ROUTING_LAYERS_CLOCK) -]
    for {set round 1} {1} {incr round} {
        if {![catch {
            detailed_route -droute_end_iter $::env(DRT_END_ITERATION) \
                -output_drc $::env(BUILD)/$prefix.drc.rpt -verbose 1
        } message]} {
            break
        }
        if {![string match *DRT-1231* $message] || $round >= $::env(ECO_ROUTE_ROUNDS)} {
            error "$prefix: detailed route, round $round: $message"
        }
        set blocked {}
        set log [open $::env(STAGE_LOG)]
        set lines [split [read $log] "\n"]
        close $log
        foreach line $lines {
            if {[regexp {\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> instance]} {
                lappend blocked {*}[eco_net_of $block $instance]
            }
        }
        set blocked [lsort -unique $blocked]
        if {![llength $blocked]} {
            error "$prefix: detailed route, round $round: $message, and the log names no pin"
        }
        puts "$prefix: round $round stopped in pin access; [eco_destroy_wires $blocked] more nets lose their wires:\
            [lmap net $blocked {$net getName}]"
    }
    set_thread_count $::env(FLOW_THREADS)
    check_antennas -report_file $::env(BUILD)/$prefix.antenna.rpt
    puts "$prefix: routed in $round rounds"
}
