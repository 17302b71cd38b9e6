# ==============================================================================
# top_global_place.tcl    Timing-driven global placement in the spine
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_db $build/4_scan_swap.odb
read_top_constraints

# The global placer miscounts the fixed area inside the narrow query fence and
# diverges, so the fence's group is lifted for it. Its cells then start at the
# fence's centre, and detailed placement spreads them inside it.
set block  [ord::get_db_block]
set group  [$block findGroup query_port]
set fenced {}
if {$group ne "NULL"} {
  set fenced [$group getInsts]
  odb::dbGroup_destroy $group
}

global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

if {[llength $fenced]} {
  set region [$block findRegion query_port]
  set group  [odb::dbGroup_create $region query_port]
  set fence  [lindex [$region getBoundaries] 0]
  set x [expr {([$fence xMin] + [$fence xMax]) / 2}]
  set y [expr {([$fence yMin] + [$fence yMax]) / 2}]
  foreach inst $fenced {
    $group addInst $inst
    $inst setLocation $x $y
  }
  join_query_region
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 5_global_place
