# ==============================================================================
# top_extract.tcl    Parasitics of a routed database, in a process of its own
# ==============================================================================

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
