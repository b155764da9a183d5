# Wires given back after an ECO's route on the whole database (flow/wire_restore.py compares the
# wires). Every net that the router changed, other than the nets the stage keeps, gets its start
# wire again; the router's check then judges the result against the markers of the stage's input
# and of the routed database, and each net named in a marker that neither had gets its routed wire
# back, until no such marker is left. Needs flow/eco_route.tcl (eco_replay_wires, eco_check_drc,
# eco_markers).

# The named nets' parts of a file of wire operations, as a file of their own
proc restore_select_wires {path names target} {
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }
    set in [open $path]
    set out [open $target w]
    set take 0
    while {[gets $in line] >= 0} {
        if {[regexp {^net \{(.*)\}} $line -> name]} {
            set take [dict exists $wanted $name]
        } elseif {$line eq "end"} {
            break
        }
        if {$take} {
            puts $out $line
        }
    }
    puts $out end
    close $in
    close $out
}

proc restore_wires {prefix start keep_path rounds} {
    set base $::env(BUILD)/$prefix.restore
    if {![info exists ::eco_input_markers]} {
        error "$prefix: wire restore without the check of the stage's input"
    }
    # Markers of the routed database as it stands: the restore answers only for what it adds
    eco_check_drc $base.0.check.rpt
    set known {}
    foreach marker [concat $::eco_input_markers [eco_markers $base.0.check.rpt]] {
        dict set known $marker 1
    }
    write_db $base.routed.odb
    exec env RESTORE_START=$start RESTORE_ROUTED=$base.routed.odb RESTORE_KEEP=$keep_path RESTORE_PREFIX=$prefix \
        RESTORE_START_WIRES=$base.start.wires RESTORE_ROUTED_WIRES=$base.routed.wires \
        [info nameofexecutable] -python -exit flow/wire_restore.py >@ stdout 2>@ stdout
    file delete $base.routed.odb
    set file [open $base.start.wires]
    set restored [lmap {match name} [regexp -all -inline -line {^net \{(.*)\}} [read $file]] {set name}]
    close $file
    puts "$prefix: wire restore: start wires of [eco_replay_wires $base.start.wires] nets replayed"
    set given {}
    for {set round 1} {1} {incr round} {
        eco_check_drc $base.$round.check.rpt
        set markers [eco_markers $base.$round.check.rpt]
        set new [lmap marker $markers {expr {[dict exists $known $marker] ? [continue] : $marker}}]
        set back {}
        foreach marker $new {
            foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
                if {$name in $restored && $name ni $given} {
                    lappend back $name
                }
            }
        }
        set back [lsort -unique $back]
        puts "$prefix: wire restore, round $round: [llength $markers] markers, [llength $new] of them new,\
            [llength $back] restored nets in them get their routed wires back"
        if {![llength $new]} {
            puts "$prefix: wire restore: [expr {[llength $restored] - [llength $given]}] of\
                [llength $restored] nets keep their start wires, [llength $given] their routed wires"
            return [lmap name $restored {expr {$name in $given ? [continue] : $name}}]
        }
        if {![llength $back]} {
            error "$prefix: wire restore, round $round: [llength $new] new markers name no restored net:\
                [lrange $new 0 4]"
        }
        if {$round >= $rounds} {
            error "$prefix: wire restore: new markers left after $round rounds"
        }
        restore_select_wires $base.routed.wires $back $base.$round.back.wires
        eco_replay_wires $base.$round.back.wires
        lappend given {*}$back
    }
}
