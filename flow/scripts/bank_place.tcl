# ==============================================================================
# bank_place.tcl    Bank repair and detailed placement
# ==============================================================================

source flow/scripts/bank_load.tcl
bank_open 3_2_scan_stitch.odb

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin 20 -cap_margin 20

# Setup repair at placement is optional (BANK_PLACE_REPAIR=1). It may use
# SLVT, which is otherwise left for the repair after the clock tree.
if {[info exists ::env(BANK_PLACE_REPAIR)] && $::env(BANK_PLACE_REPAIR)} {
  unset_dont_use {*_ASAP7_75t_SL}
  repair_timing -setup -setup_margin 0 -skip_pin_swap
  set_dont_use {*_ASAP7_75t_SL}
}

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc bank_area {box dbu} {
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match SDFH* [$master getName]]} { incr flops }
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set core_area [bank_area [$block getCoreArea] $dbu]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set report [open $bank_dir/reports/place.txt w]
puts $report [format "placed cells        %8d" $cells]
puts $report [format "scan flops          %8d" $flops]
puts $report [format "SLVT cells          %8d" $slvt]
puts $report [format "cell area           %10.1f um2" $cell_area]
puts $report [format "tap area            %10.1f um2" $tap_area]
puts $report [format "macro area          %10.1f um2" $macro_area]
puts $report [format "core area           %10.1f um2" $core_area]
puts $report [format "utilization         %10.2f %%" $utilization]
puts $report [format "worst setup slack   %10.1f ps" [worst_slack -max]]
puts $report [format "total setup slack   %10.1f ps" [total_negative_slack -max]]
close $report

report_checks -path_delay max -format summary -group_path_count 40 \
  > $bank_dir/reports/place_paths.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -group_path_count 3 \
  >> $bank_dir/reports/place_paths.txt

# Repair buffers join the supply nets
global_connect

write_db $bank_dir/3_place.odb
