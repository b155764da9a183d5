# The router's check of a repair stage's output, in a session of its own after the stage's session
# has ended. The stage's session keeps the router's memory once its router on the whole database has
# run (35 GB on rde's first repair round), and the check beside it (14 GB and rising) ran the
# machine out of memory. Markers that are not in the check of the stage's input (eco_route_baseline)
# are counted and the first of them listed; the stage stands on its router's own count, and
# sign-off's routing check judges the result.
source flow/eco_route.tcl

set prefix $::env(ECO_CHECK_PREFIX)
if {$::env(ECO_ROUTE_ALL) || !$::env(ECO_ROUTE_HELD)} {
    puts "$prefix: every net routed on the stage's database (ECO_ROUTE_ALL or ECO_ROUTE_HELD at 0): no check against the input"
    exit 0
}
set base $::env(BUILD)/$prefix.held
set ::eco_input_markers [eco_markers $base.input.check.rpt]
read_db $::env(ECO_CHECK_ODB)
drt::check_drc -output_file $base.output.check.rpt
set markers [eco_markers $base.output.check.rpt]
set left [lmap marker $markers {expr {$marker in $::eco_input_markers ? [continue] : $marker}}]
puts "$prefix: [llength $markers] markers in the router's check of the stage's output, [llength $left] of them not in\
    the check of its input"
foreach marker [lrange $left 0 19] {
    puts "$prefix:   $marker"
}
