# Routing of the nets that an ECO changed, on a routed database whose session ran
# global_route -start_incremental before the changes. Three ways, by setting:
#  - ECO_ROUTE_HELD at 1 (the flow's): the changed nets lose their wires and are routed in a
#    scratch session in which every other wire is held (flow/held_route.py); their wires are
#    replayed here, and the router's own check on this database judges the result;
#  - ECO_ROUTE_HELD at 0: the detailed router works on this database, taking every other wire as
#    it is, and may move neighbours;
#  - ECO_ROUTE_ALL at 1: every signal net loses its wires and is routed again.
#
# The router on the whole database can stop in pin access (DRT-1231) on a pin that the kept
# wires leave no access to. Every signal net of a named pin's cell then loses its wires too, and
# the route runs again, at most ECO_ROUTE_ROUNDS times, each round in a session of its own
# (flow/whole_route.py).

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

# Wires written by flow/held_route.py, replayed into this session's database: each changed net
# gets its wire as the scratch session's router made it, and no other wire changes
proc eco_replay_wires {path} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set encoder [odb::new_dbWireEncoder]
    set file [open $path]
    set nets 0
    set open 0
    while {[gets $file line] >= 0} {
        set args [lrange $line 1 end]
        switch -- [lindex $line 0] {
            net - end {
                if {$open} {
                    $encoder end
                    set open 0
                }
                if {[lindex $line 0] eq "end"} {
                    set ended 1
                    break
                }
                set net [$block findNet [lindex $args 0]]
                if {$net ne "NULL" && [lindex $args 1] eq "released" && [$net getWire] ne "NULL"} {
                    # a kept net that the scratch session routed again, since it blocked a pin
                    odb::dbWire_destroy [$net getWire]
                }
                if {$net eq "NULL" || [$net getWire] ne "NULL"} {
                    error "wire replay: net [lindex $args 0] is missing or still has a wire"
                }
                $encoder begin [odb::dbWire_create $net]
                set open 1
                array unset junction
                incr nets
            }
            path - junction - short - vwire {
                set kind [lindex $line 0]
                if {$kind eq "path"} {
                    lassign $args layer type rule
                    set start [$tech findLayer $layer]
                } else {
                    lassign $args id layer type rule
                    set start $junction($id)
                }
                set command [dict get {path newPath junction newPath short newPathShort vwire newPathVirtualWire} $kind]
                if {$rule eq "-"} {
                    if {$kind in {short vwire}} {
                        $encoder $command $start [$tech findLayer $layer] $type
                    } else {
                        $encoder $command $start $type
                    }
                } else {
                    set ndr [$block findNonDefaultRule $rule]
                    if {$ndr eq "NULL"} {
                        set ndr [$tech findNonDefaultRule $rule]
                    }
                    if {$ndr eq "NULL"} {
                        error "wire replay: no non-default rule $rule"
                    }
                    set layer_rule [$ndr getLayerRule [$tech findLayer $layer]]
                    if {$kind in {short vwire}} {
                        $encoder $command $start [$tech findLayer $layer] $type $layer_rule
                    } else {
                        $encoder $command $start $type $layer_rule
                    }
                }
            }
            point {
                lassign $args x y id
                set junction($id) [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args x y ext id
                set junction($id) [$encoder addPoint $x $y $ext]
            }
            tech_via {
                lassign $args name id
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    error "wire replay: no technology via $name"
                }
                set junction($id) [$encoder addTechVia $via]
            }
            via {
                lassign $args name id
                set via [$block findVia $name]
                if {$via eq "NULL"} {
                    error "wire replay: no via $name in the block"
                }
                set junction($id) [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}$args
            }
            check {
                $encoder end
                set open 0
                set wire [$net getWire]
                if {[list [$wire count] [$wire length]] ne $args} {
                    error "wire replay: net [$net getName] has [$wire count] shapes in [$wire length]\
                        operations where the scratch session's wire has [join $args { and }]"
                }
            }
            default {
                error "wire replay: unknown line: $line"
            }
        }
    }
    close $file
    if {![info exists ended]} {
        error "wire replay: $path ends early"
    }
    return $nets
}

# The router's check report as a list of markers, each its type, sources and box in one string
proc eco_markers {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set markers {}
    foreach {match type sources box} [regexp -all -inline -line \
            {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
        lappend markers "$type | $sources | $box"
    }
    if {[llength $markers] != [regexp -all -line {^violation type:} $text]} {
        error "eco_markers: $path has lines that are not markers"
    }
    return $markers
}

# The router's check, in a session of its own on a copy of this session's database: in this
# session it kept about 25 GB after it ended
proc eco_check_drc {path} {
    write_db $path.odb
    set script [open $path.tcl w]
    puts $script "read_db $path.odb\ndrt::check_drc -output_file $path"
    close $script
    exec [info nameofexecutable] -no_init -exit -threads $::env(DRT_THREADS) $path.tcl > $path.log 2>@1
    file delete $path.odb
}

# The router's check on the stage's input database, before any change: its markers are the ones
# that the held route does not answer for. A stage that routes held calls it right after read_db.
proc eco_route_baseline {prefix} {
    if {$::env(ECO_ROUTE_ALL) || !$::env(ECO_ROUTE_HELD)} {
        return
    }
    set path $::env(BUILD)/$prefix.held.input.check.rpt
    eco_check_drc $path
    set ::eco_input_markers [eco_markers $path]
    puts "$prefix: [llength $::eco_input_markers] markers in the router's check of the stage's input"
}

# Kept nets that share a marker with anything new: every net of a marker that is not among the
# input's markers, less those already to be routed (a dict)
proc eco_marker_nets {markers route} {
    set nets {}
    set own 0
    foreach marker $markers {
        if {$marker in $::eco_input_markers} {
            continue
        }
        set others [lmap {match name} [regexp -all -inline {net:(\S+)} $marker] {
            expr {[dict exists $route $name] ? [continue] : $name}
        }]
        if {![llength $others]} {
            incr own
        }
        lappend nets {*}$others
    }
    return [list [lsort -unique $nets] $own]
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

    if {!$::env(ECO_ROUTE_ALL) && $::env(ECO_ROUTE_HELD)} {
        # Every other wire held in a scratch session (flow/held_route.py). A try that stops in pin
        # access (DRT-1231) names the cells, and the next try routes again the kept nets over them.
        # The scratch session's router does not judge corner spacing against held shapes, so the
        # router's own check then runs on this database, and if it finds new markers the router on
        # this database mends them.
        set base $::env(BUILD)/$prefix.held
        file delete $base.release $base.keepouts
        set keepout_tries 0
        if {![info exists ::eco_input_markers]} {
            error "$prefix: held route without the check of the stage's input (eco_route_baseline)"
        }
        set route {}
        foreach net $nets {
            if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                dict set route [$net getName] 1
            }
        }
        # Nets whose wires the repair lost without a change of pins (its undo re-creates nets)
        set lost {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
                && [$net getITermCount] + [$net getBTermCount] > 1 && ![dict exists $route [$net getName]]} {
                dict set route [$net getName] 1
                lappend lost [$net getName]
            }
        }
        puts "$prefix: held route: [llength $lost] unchanged nets without a wire are routed too: [lrange $lost 0 9]"
        # Kept nets in new markers before the route (over a resized or new cell, say) are routed too
        eco_check_drc $base.0.check.rpt
        lassign [eco_marker_nets [eco_markers $base.0.check.rpt] $route] partners own
        foreach name $partners {
            dict set route $name 1
        }
        puts "$prefix: held route: [llength $partners] kept nets in new markers before the route are routed\
            too: [lrange $partners 0 9]"
        for {set try 1} {1} {incr try} {
            if {$try > $::env(ECO_ROUTE_ROUNDS)} {
                error "$prefix: held route not clean after $::env(ECO_ROUTE_ROUNDS) tries"
            }
            eco_destroy_wires [lmap name [dict keys $route] {$block findNet $name}]
            write_def $base.def
            set file [open $base.nets w]
            puts $file [join [dict keys $route] "\n"]
            close $file
            file delete $base.wires
            set failed [catch {
                exec env HELD_DEF=$base.def HELD_NETS=$base.nets HELD_WIRES=$base.wires HELD_PREFIX=$prefix \
                    HELD_RELEASE=$base.release HELD_KEEPOUTS=$base.keepouts [info nameofexecutable] -python -exit \
                    flow/held_route.py \
                    > $base.$try.log 2>@1
            } message]
            set log [open $base.$try.log]
            set text [read $log]
            close $log
            puts $text
            if {$failed} {
                set cells [lmap {match cell} [regexp -all -inline -line \
                    {\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not} $text] {set cell}]
                if {![llength $cells]} {
                    error "$prefix: held route, try $try: $message"
                }
                set file [open $base.release a]
                puts $file [join [lsort -unique $cells] "\n"]
                close $file
                puts "$prefix: held route, try $try stopped in pin access at [llength [lsort -unique $cells]] cells"
                continue
            }
            puts "$prefix: wires of [eco_replay_wires $base.wires] nets replayed from the scratch session"
            set file [open $base.wires]
            foreach {match name} [regexp -all -inline -line {^net \{(.*)\}} [read $file]] {
                dict set route $name 1
            }
            close $file

            eco_check_drc $base.$try.check.rpt
            set markers [eco_markers $base.$try.check.rpt]
            set kept [llength [lmap marker $markers {expr {$marker in $::eco_input_markers ? 1 : [continue]}}]]
            lassign [eco_marker_nets $markers $route] partners own
            puts "$prefix: held route, try $try: [llength $markers] markers in the router's check, $kept of\
                them in the stage's input, [expr {[llength $markers] - $kept}] new ($own among routed nets\
                and cells alone, [llength $partners] kept nets in the others)"
            if {[llength $markers] - $kept == 0} {
                check_antennas -report_file $::env(BUILD)/$prefix.antenna.rpt
                puts "$prefix: held route clean after $try tries"
                return
            }
            # The scratch router does not judge corner spacing against held wires, and routing the
            # kept nets of new markers in a further try made more markers than it mended (154 new
            # markers and 144 kept nets after the first try of the first round, 223 and 171 after the
            # second). Up to ECO_HELD_KEEPOUT_TRIES further tries route the same nets again with
            # every new marker's box so far as a routing obstruction in the scratch session, so that
            # the routed nets keep their distance where they met a held wire. What is left after them
            # goes to the router on this database, which also reroutes the neighbours in its windows.
            if {$keepout_tries < $::env(ECO_HELD_KEEPOUT_TRIES)} {
                incr keepout_tries
                set file [open $base.keepouts a]
                foreach marker $markers {
                    if {$marker in $::eco_input_markers} continue
                    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $marker \
                            -> x1 y1 x2 y2 layer]} {
                        error "$prefix: held route, try $try: no box in the marker $marker"
                    }
                    puts $file "$layer $x1 $y1 $x2 $y2"
                }
                close $file
                puts "$prefix: held route, try $try: the new markers become obstructions for try [expr {$try + 1}]"
                continue
            }
            puts "$prefix: held route, try $try: the new markers go to the router on the whole database"
            break
        }
    }

    # The router on the whole database runs in a session of its own for each round
    # (flow/whole_route.py), on the database as this session has it, and this session replays the
    # wires that it changed. A round that stops in pin access (DRT-1231) names a cell; that cell's
    # signal nets lose their wires here, and the next round starts again from the database alone.
    # Clock nets keep theirs: every stop so far was on a scan input, and a retry that took the wires
    # of a clock net above the leaves made the next round longer.
    for {set round 1} {1} {incr round} {
        set base $::env(BUILD)/$prefix.whole.$round
        file delete $base.wires
        write_db $base.odb
        set failed [catch {
            exec env WHOLE_ODB=$base.odb WHOLE_WIRES=$base.wires WHOLE_PREFIX=$prefix.whole.$round \
                [info nameofexecutable] -python -exit flow/whole_route.py > $base.log 2>@1
        } message]
        file delete $base.odb
        set log [open $base.log]
        set text [read $log]
        close $log
        puts $text
        set instances [lmap {match instance} [regexp -all -inline -line \
            {\[ERROR DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text] {set instance}]
        if {!$failed && ![llength $instances]} {
            puts "$prefix: router on the whole database, round $round: wires of [eco_replay_wires $base.wires] nets\
                replayed"
            break
        }
        if {![llength $instances] || $round >= $::env(ECO_ROUTE_ROUNDS)} {
            error "$prefix: router on the whole database, round $round: $message"
        }
        set blocked {}
        foreach instance [lsort -unique $instances] {
            foreach net [eco_net_of $block $instance] {
                if {[$net getSigType] ne "CLOCK"} {
                    lappend blocked $net
                }
            }
        }
        set blocked [lsort -unique $blocked]
        if {![llength $blocked]} {
            error "$prefix: router on the whole database, round $round: the cells it could not reach\
                ([lsort -unique $instances]) have no signal net to reroute"
        }
        puts "$prefix: round $round stopped in pin access; [eco_destroy_wires $blocked] more nets lose their wires:\
            [lmap net $blocked {$net getName}]"
    }
    set_thread_count $::env(FLOW_THREADS)
    # The router's check of the result runs after this session (flow/eco_check.tcl): beside this
    # session's router memory it ran the machine out of memory
    check_antennas -report_file $::env(BUILD)/$prefix.antenna.rpt
    puts "$prefix: routed in $round rounds"
}
