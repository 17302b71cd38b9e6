# ==============================================================================
# bank_final.tcl    Bank fill, final database and extracted timing
# ==============================================================================

set start [clock seconds]
source flow/scripts/bank_corners.tcl
bank_open_built 5_2_route.odb

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# The kit's DRC deck wants every row filled. Plain fillers only, since decap
# cells placed after routing can break spacing to the wires. Each threshold
# flavour needs its own, to continue the implant of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      $bank_dir/6_final.odb
write_def     $bank_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $bank_dir/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so both corners read the same
# parasitics, each by its own read_spef.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $bank_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $bank_dir/6_final.spef
}

report_checks -path_delay max -format summary -group_path_count 40 \
  > $bank_dir/reports/final_paths.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 3 \
  >> $bank_dir/reports/final_paths.txt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 \
  -group_path_count 3 >> $bank_dir/reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $bank_dir/reports/final_electrical.txt
report_clock_skew -setup > $bank_dir/reports/final_skew.txt
report_clock_skew -hold >> $bank_dir/reports/final_skew.txt

bank_report final [expr {[clock seconds] - $start}] \
  [list "timing                 extracted, one SPEF read at each corner"]
