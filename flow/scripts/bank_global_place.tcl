# ==============================================================================
# bank_global_place.tcl    Bank port buffers and global placement
# ==============================================================================

source flow/scripts/bank_load.tcl
bank_open 2_3_scan.odb

# Scan ports are buffered when the chains are stitched
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

global_placement -density 0.60 -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_wns > $bank_dir/reports/global_place.txt
report_tns >> $bank_dir/reports/global_place.txt

write_db $bank_dir/3_1_global_place.odb
