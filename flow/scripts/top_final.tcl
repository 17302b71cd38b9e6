# ==============================================================================
# top_final.tcl    Fill, final views and extracted timing
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl

read_db $build/12_late_eco.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only, since decap placed after routing can break spacing to
# the wires. Every row is filled and the taps stay.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# A net that shares its name with an instance is misread from the SPEF name
# map. insert_buffer numbers both alike, so such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, and a final stage
# that wrote its DEF after the extraction for its swaps left 6,301 min-area
# markers in one strip of top-route-5's sign-off routing check. The DEF is
# therefore written first, and the relink stage applies the swaps below to
# it.
write_def $build/6_final.def

# Partition pins as routed, for the check when the views are read back
set pins {}
foreach mterm [[[ord::get_db] findMaster pge_bank] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set stream [open $build/6_final.pins w]
puts $stream $pins
close $stream

# ------------------------------------------------------------------------------
# Last setup misses
# ------------------------------------------------------------------------------

# Hold repair works at both corners at once and can leave more buffers on a
# port path than hold at FF needs, and the ECO's setup repair does not take
# them out. The paths that still miss setup at SS get SLVT twins of their
# LVT cells, one a round, while hold keeps 10 ps (slvt_swap.tcl). Paths
# under 5 ps count as misses: the sign-off run of top-route-6 read -0.3 ps
# on scan_in[32] into u_decoder/load_data[54], where this stage read +0.3.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_swap.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/6_final_swap.spef
}
puts [format "Before swaps: setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source [file dirname [info script]]/slvt_swap.tcl
lassign [swap_setup_misses $top_corners 40 10.0 5.0] swapped rounds refused
puts [format "After %d swaps in %d rounds (%d refused for hold): setup %.1f ps at SS, hold %.1f ps at FF" \
  $swapped $rounds $refused [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
file delete $build/6_final_swap.spef

set stream [open $build/6_final.swaps w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    puts $stream [list [$inst getName] $master]
  }
}
close $stream

write_verilog $build/6_final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# One set of rules, read once for each corner: a single read leaves the fast
# corner's hold a few ps off.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/6_final.spef
}

set stream [open $build/reports/6_final.rpt w]
foreach corner $top_corners {
  puts $stream [format "%-28s %10.1f" "worst setup $corner, ps" [worst_slack -corner $corner -max]]
  puts $stream [format "%-28s %10.1f" "worst hold $corner, ps"  [worst_slack -corner $corner -min]]
  puts $stream [format "%-28s %10.1f" "total negative setup $corner, ps" [total_negative_slack -corner $corner -max]]
}
close $stream
set paths {-format full -fields {fanout cap slew} -digits 1}
report_checks -path_delay max {*}$paths -scenes slow -group_path_count 20 > $build/reports/6_final_setup.rpt
report_checks -path_delay min {*}$paths -scenes fast -group_path_count 20 > $build/reports/6_final_hold.rpt
report_clock_skew > $build/reports/6_final_skew.rpt
