# ==============================================================================
# top_detail_route.tcl    Detailed routing up to M7
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_db $build/9_global_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

file mkdir $build/reports

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc $build/reports/10_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

save_stage 10_detail_route
