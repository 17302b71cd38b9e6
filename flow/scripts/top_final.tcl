# ==============================================================================
# top_final.tcl    Fill, final views and extracted timing
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl

read_db $build/11_eco.odb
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
# Last setup misses
# ------------------------------------------------------------------------------

# Hold repair works at both corners at once and can leave more buffers on a
# port path than hold at FF needs, and the ECO's setup repair does not take
# them out. On each path that still misses setup at SS, one LVT buffer a
# round is swapped for its SLVT twin, which has the same footprint and pins,
# so no wire moves. A swap is kept only while the endpoint keeps 10 ps of
# hold at both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_swap.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/6_final_swap.spef
}
puts [format "Before swaps: setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

proc endpoint_slack {side corner pin} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set swapped 0
for {set round 0} {$round < 20} {incr round} {
  # The next search frees these path ends, so names are taken first
  set candidates {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                 -group_path_count 200 -endpoint_path_count 1] {
    set names {}
    foreach pin [[$end path] pins] {
      set cell [get_cells -of_objects $pin]
      if {$cell ne "" && [regexp {^BUFx[0-9a-z]+_ASAP7_75t_L$} [get_property $cell ref_name]]} {
        lappend names [get_full_name $cell]
      }
    }
    lappend candidates [list [get_full_name [$end pin]] [lsort -unique $names]]
  }

  set changed 0
  foreach entry $candidates {
    lassign $entry endpoint names
    set endpoint [sta::find_pin $endpoint]
    foreach name $names {
      set master [get_property [sta::find_instance $name] ref_name]
      regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin
      replace_cell [sta::find_instance $name] $twin
      if {[endpoint_slack min fast $endpoint] < 10.0 || [endpoint_slack min slow $endpoint] < 10.0} {
        replace_cell [sta::find_instance $name] $master
        continue
      }
      incr swapped
      set changed 1
      break
    }
  }
  if {!$changed} {
    break
  }
}
puts [format "After %d swaps: setup %.1f ps at SS, hold %.1f ps at FF" $swapped \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
file delete $build/6_final_swap.spef

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Database and DEF are written before extraction, which drops the router's
# patches.
write_db      $build/6_final.odb
write_def     $build/6_final.def
write_verilog $build/6_final.v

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
