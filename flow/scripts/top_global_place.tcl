# ==============================================================================
# top_global_place.tcl    Timing-driven global placement in the spine
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_db $build/4_scan_swap.odb
read_top_constraints

global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_global_place
