# ==============================================================================
# bank_route.tcl    Bank detailed routing
# ==============================================================================

set start [clock seconds]
source flow/scripts/bank_corners.tcl
bank_open_built 5_1_grt.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Layers as set at every stage, signals on M2 to M6
detailed_route -output_drc $bank_dir/reports/route_drc.rpt -verbose 1

write_db $bank_dir/5_2_route.odb

# ASAP7 has no antenna rules, as at global route
check_antennas -report_file $bank_dir/reports/route_antennas.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set markers 0
if {[file exists $bank_dir/reports/route_drc.rpt]} {
  set source [open $bank_dir/reports/route_drc.rpt]
  foreach line [split [read $source] "\n"] {
    if {[string match "violation type*" [string trim $line]]} { incr markers }
  }
  close $source
}

bank_report route [expr {[clock seconds] - $start}] [list \
  [format "router DRC markers     %8d" $markers] \
  "timing                 placement estimates, see final.txt for extracted"]

