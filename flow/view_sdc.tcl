# Constraints of one mode with every port budget's reference register resolved on the routed block
set_thread_count $::env(FLOW_THREADS)
set mode $::env(VIEW_MODE)
set top $::env(SYNTH_TOP)
set views $::env(VIEW_DIR)
read_db $::env(STAGE_INPUT)
source flow/corners.tcl
source flow/view_files.tcl

# With both corners loaded, each budget refers to the register nearest the mean arrival at SS and FF
foreach corner $::env(VIEW_CORNERS) {
    read_spef -corner $corner $views/${top}_$corner.spef
}
set ::clock_tree_built 1
read_sdc constraints/rde_$mode.sdc

set constraints $views/${top}_$mode.sdc
write_sdc -no_timestamp $constraints

# Each macro library is read once a corner, so write_sdc repeats each macro derate in a random order
set file [open $constraints r]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set derates [lsearch -all -regexp $lines {^set_timing_derate .*get_lib_cells}]
if {![llength $derates] || [lindex $derates end] - [lindex $derates 0] + 1 != [llength $derates]} {
    error "views: the macro derates of the $mode constraints are not one block"
}
set kept [lsort -unique [lmap index $derates {lindex $lines $index}]]
set lines [lreplace $lines [lindex $derates 0] [lindex $derates end] {*}$kept]
set file [open $constraints w]
puts $file [join $lines "\n"]
close $file
mark_generated $constraints "#" "" "flow/view_sdc.tcl from constraints/rde_$mode.sdc"
