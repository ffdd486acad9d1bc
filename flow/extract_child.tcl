# Extraction of a routed database in a session of its own, so that the calling session keeps
# its wires as the router left them (extraction rewrites every wire it reads).
source flow/settings.tcl
set_thread_count $threads
read_db $::env(INPUT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(OUTPUT_SPEF)
