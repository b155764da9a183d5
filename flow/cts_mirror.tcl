# Mirroring of the cells after the clock tree stage, in a session of its own.
#
# optimize_mirroring in the session that built the tree and repaired timing mirrored 23,831 cells
# in three runs, where on the same database in a new session it mirrored 23,830 in seven runs,
# with or without the constraints read (five root buffers of the tree took other orientations):
# its result depends on the state of the session that ran before it, not only on the database.
# In a new session it repeats, so it runs here (run record *Mirroring in a session of its own,
# and wires given back after the ECO's route*).
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_TREE)
source flow/corners.tcl
source flow/figures.tcl
set ::clock_tree_built 1
read_sdc flow/rde_flow.sdc

optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_figures "cts"

write_db $::env(STAGE_OUTPUT)
