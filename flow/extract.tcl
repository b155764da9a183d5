# Parasitics of the routed design, in a session of its own. Extraction rewrites the order of
# every net's wire in the database, and a database written after it showed shorts, off-grid
# shapes and minimum-area misses on nets that the router had left clean (run record *Extraction
# and the repair stage's route*), so no stage that writes a database extracts before it writes.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 extracted
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(STAGE_OUTPUT)
