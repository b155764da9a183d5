# Abstract of the routed block
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
