# ==============================================================================
# bank_global_route.tcl    Bank global routing
# ==============================================================================

set start [clock seconds]
source flow/scripts/bank_corners.tcl
bank_open_built 4_cts.odb

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Signals on M2 to M6 and the clock on M4 to M6, as set at every stage. M1
# carries only the cells' pins and rails. The platform's 25% reduction is kept
# on every layer.
set_global_routing_layer_adjustment M2-M6 0.25

file delete -force {*}[glob -nocomplain $bank_dir/reports/grt_congestion*.rpt]
global_route -congestion_report_file $bank_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Extracted, the first routed run had 14 pins up to 31 ps over the 320 ps
# slew limit, on a 75 um net that global routing had estimated within 10%
# of it. Slew and load are therefore repaired once here with a wider margin.
set setup_routed [worst_slack -max -corner slow]
set hold_routed  [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
unset_dont_use {*_ASAP7_75t_SL}
set_dont_use $bank_dont_use
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
global_route -end_incremental \
  -congestion_report_file $bank_dir/reports/grt_congestion_repair_design.rpt
estimate_parasitics -global_routing

# Timing is repaired again only if global routing's parasitics show a setup
# miss, or hold within 25 ps on any endpoint but the scan hops on one leaf,
# or those within their own margin. The first run missed by 46 ps of setup
# (clock gate enables) and 15 ps of hold, and the rerouted nets then by 6
# and 10 ps, so more than one round is allowed. The second run left global
# routing with 10 ps of hold at FF, and 1 ps once extracted. Timed flat with
# the top, hold inside a partition reads 4 to 6 ps worse than alone, so the
# margin here covers both. In hold-2, a scan hop between two leaves lost up
# to 23 ps from this estimate to extraction, so those hops take this margin
# too.
set rounds 0
while {$rounds < 3} {
  set setup [worst_slack -max -corner slow]
  if {$setup >= 0 && [bank_worst_hold 0] >= 25 && [bank_worst_hold] >= $bank_scan_margin} break
  incr rounds
  global_route -start_incremental
  repair_timing -setup -setup_margin 10
  bank_repair_hold 25
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $bank_dir/reports/grt_congestion_repair_$rounds.rpt
  estimate_parasitics -global_routing
}

# Timing repair resizes drivers and adds hold buffers as loads after the slew
# repair above. In hold-2, 20 pins of the MAC array then read up to 329.6 ps
# at sign-off against the 320 ps limit, so slew and load are repaired once
# more, with the same margins, on the final netlist of this stage.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
detailed_placement
global_route -end_incremental \
  -congestion_report_file $bank_dir/reports/grt_congestion_repair_final.rpt
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The ASAP7 technology LEF has no antenna rules, so the check finds nothing
# and no diode is inserted. It runs to record that.
check_antennas -report_file $bank_dir/reports/grt_antennas.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -format summary -group_path_count 40 \
  > $bank_dir/reports/grt_paths.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 3 \
  >> $bank_dir/reports/grt_paths.txt
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 \
  -group_path_count 3 >> $bank_dir/reports/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $bank_dir/reports/grt_electrical.txt

# The congestion report lists each overflowing edge, and is empty without
set congested 0
foreach file [glob -nocomplain $bank_dir/reports/grt_congestion*.rpt] {
  set source [open $file]
  foreach line [split [read $source] "\n"] {
    if {[string match "violation type*" [string trim $line]]} { incr congested }
  }
  close $source
}

bank_report grt [expr {[clock seconds] - $start}] [list \
  [format "congestion markers     %8d" $congested] \
  [format "setup at global route  %9.1f ps, before any repair" $setup_routed] \
  [format "hold at global route   %9.1f ps, before any repair" $hold_routed] \
  [format "repair rounds          %8d" $rounds]]

write_db $bank_dir/5_1_grt.odb
