# Detailed placement
set_thread_count $::env(FLOW_THREADS)
read_db $::env(STAGE_INPUT)

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
