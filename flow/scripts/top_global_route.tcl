# ==============================================================================
# top_global_route.tcl    Global routing on M2 to M7 and repair on its wires
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/scan_order.tcl

read_db $build/8_cts.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

# Signals stay on M7 and below, and over the partitions only M7 is free,
# which their LEF obstructions enforce. The clock keeps to M4 and above, as
# its wire estimate on M5 assumed.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

clear_pins_of_straps
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file $build/reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
foreach corner $top_corners {
  puts [format "Global route, %s: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}

# ------------------------------------------------------------------------------
# Repair on global route parasitics
# ------------------------------------------------------------------------------

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *SEQ_SLVT*/* BUFx*_ASAP7_75t_SL}]

# The first routed run had 125 pins over the 320 ps slew limit once
# extracted, so slew and load are repaired here with a quarter and a fifth
# to spare. Functional hold gets 10 ps, since the first run lost up to 18
# ps of it between global route and sign-off, and the scan inputs their own
# margin.
repair_design -slew_margin 25 -cap_margin 20
join_query_region
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Timing repair runs outside incremental routing, as in the stock flow, and
# the changed nets are routed again after legalisation. Inside it, with the
# slew limit in the constraints, setup repair stopped the router on a
# corrupt edge usage (GRT-0229, 65534 at one edge) with either clock tree.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 100
top_repair_hold 10 -setup_margin 0
join_query_region
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build/reports/9_congestion_repair.rpt
check_placement -verbose

save_stage 9_global_route

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set stream [open $build/reports/9_global_route.rpt w]
foreach corner $top_corners {
  puts $stream [format "%-28s %10.1f" "worst setup $corner, ps" [worst_slack -corner $corner -max]]
  puts $stream [format "%-28s %10.1f" "worst hold $corner, ps"  [worst_slack -corner $corner -min]]
  puts $stream [format "%-28s %10.1f" "total negative setup $corner, ps" [total_negative_slack -corner $corner -max]]
}
close $stream
set paths {-format full -fields {fanout cap slew} -digits 1}
report_checks -path_delay max {*}$paths -scenes slow -group_path_count 20 > $build/reports/9_global_route_setup.rpt
report_checks -path_delay min {*}$paths -scenes fast -group_path_count 20 > $build/reports/9_global_route_hold.rpt
