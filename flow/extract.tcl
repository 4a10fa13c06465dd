# Parasitics of a routed database, in a session of its own
source $::env(PLATFORM_TCL)
set_thread_count $::env(THREADS)

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
