# ==============================================================================
# top_late_eco.tcl    Last repair on the routed top, routed incrementally
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl

read_db $build/11_eco.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_eco.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/11_eco.spef
}
file delete $build/11_eco.spef
puts [format "Routed: setup %.1f ps at SS, hold %.1f ps at FF" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

set routed_insts {}
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] 1
}

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *SEQ_SLVT*/* BUFx*_ASAP7_75t_SL}]

# ------------------------------------------------------------------------------
# Detoured chains
# ------------------------------------------------------------------------------

# Placement buffers a long port net along its Steiner tree, which can run
# straight across a partition. The buffers that land over the partition are
# legalized into the nearest channel, and the chain then doubles back. In
# top-route-5, scan_in[16] reached u_bank_4 over 653 um of repeated wire
# for 411 um of channel and spine, and missed setup by 14.1 ps at SS with
# every buffer already SLVT. Flat timing of that run read the chains into
# partitions up to 65 ps worse than the partition's view, because the
# partition's own input buffer sees the slow slew of the last top net
# (u_bank_5/scan_in_buffer_2 took 188 ps behind a BUFx3 on 37 fF). A chain
# from an input port into a partition pin with less than 80 ps of setup
# slack at SS is therefore taken out and buffered again along the way up
# the port's channel and along the spine.

# Buffers between an input port and a partition pin, from the port on, each
# driving only the next; an empty list when the path is anything else
proc port_chain {partition_pin} {
  set chain {}
  set net [$partition_pin getNet]
  while {[llength $chain] < 64} {
    set sinks 0
    set driver NULL
    set port NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr sinks
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port $bterm
      } else {
        incr sinks
      }
    }
    if {$sinks != 1} {
      return {}
    }
    if {$driver eq "NULL"} {
      if {$port eq "NULL"} {
        return {}
      }
      return [list $port [lreverse $chain]]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Sum of the straight distances from the port through each buffer to the pin
proc chain_length {port chain pin} {
  set box [[lindex [$port getBPins] 0] getBBox]
  set points [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
  foreach inst $chain {
    lappend points [lrange [[$inst findITerm A] getAvgXY] 1 2]
  }
  lappend points [lrange [$pin getAvgXY] 1 2]
  return [way_length $points]
}

# The spine lies between the partition rows
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low [$die yMin]
set spine_high [$die yMax]
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box yMax] <= $middle} {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  }
}
puts "Spine: [ord::dbu_to_microns $spine_low] to [ord::dbu_to_microns $spine_high] um"

# Corner points of the way from the port to the partition pin: up or down
# the port's channel to a track 5 um inside the spine's edge on the pin's
# side, along that track, and into the pin
set inset [ord::microns_to_dbu 5.0]
proc planned_way {port pin} {
  global spine_low spine_high middle inset
  set box [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$pin getAvgXY] found pin_x pin_y
  set track [expr {$pin_y <= $middle ? $spine_low + $inset : $spine_high - $inset}]
  return [list [list $port_x $port_y] [list $port_x $track] [list $pin_x $track] [list $pin_x $pin_y]]
}

proc way_length {points} {
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Point at a distance along the way
proc way_point {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $leg && $leg > 0} {
      set share [expr {double($distance) / $leg}]
      return [list [expr {round($x0 + ($x1 - $x0) * $share)}] [expr {round($y0 + ($y1 - $y0) * $share)}]]
    }
    set distance [expr {$distance - $leg}]
  }
  return [lindex $points end]
}

proc over_partition {point} {
  global partitions
  lassign $point x y
  foreach box $partitions {
    lassign $box x_low y_low x_high y_high
    if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
      return 1
    }
  }
  return 0
}

set rebuilt {}
foreach end [find_timing_paths -path_delay max -corner slow -slack_max 80.0 \
               -group_path_count 400 -endpoint_path_count 1] {
  set pin [sta::sta_to_db_pin [$end pin]]
  if {$pin eq "NULL" || ![[[$pin getInst] getMaster] isBlock]} {
    continue
  }
  set found [port_chain $pin]
  if {![llength $found]} {
    continue
  }
  lassign $found port chain
  set way [planned_way $port $pin]
  set planned [way_length $way]
  set length [chain_length $port $chain $pin]
  set clear 1
  for {set distance 0} {$distance < $planned} {incr distance [ord::microns_to_dbu 2.0]} {
    if {[over_partition [way_point $way $distance]]} {
      set clear 0
    }
  }
  puts [format "%s to %s/%s: %.1f ps, %d buffers, %.1f um through its buffers, %.1f um planned%s" \
    [$port getName] [[$pin getInst] getName] [[$pin getMTerm] getName] \
    [sta::time_sta_ui [$end slack]] [llength $chain] \
    [ord::dbu_to_microns $length] [ord::dbu_to_microns $planned] \
    [expr {$clear ? "" : ", way crosses a partition"}]]
  if {$clear && [llength $chain]} {
    lappend rebuilt [list $port $pin $chain $way]
  }
}

# The old buffers go before incremental global routing starts, since a
# buffer removed under it stopped the ECO stage of top-route-5 with GRT-0703
# (no routing segment reaches the pin). The port net's old wire and guides
# go with them.
foreach entry $rebuilt {
  lassign $entry port pin chain way
  set names [lmap inst $chain {$inst getName}]
  remove_buffers {*}$names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "Late ECO: buffer $name was not removed"
    }
  }
  set net [$port getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  puts "[$port getName]: [llength $names] buffers removed"
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# A BUFx12f every 60 um or less: the chains' own hops of 58 to 78 um on
# BUFx6f to BUFx10 took 41 to 52 ps each at SS.
set spacing [ord::microns_to_dbu 60.0]
foreach entry $rebuilt {
  lassign $entry port pin chain way
  set planned [way_length $way]
  set count [expr {int(ceil(double($planned) / $spacing)) - 1}]
  set load [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  for {set index $count} {$index >= 1} {incr index -1} {
    lassign [way_point $way [expr {$planned * $index / ($count + 1)}]] x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_chain -net_name port_chain_net
    set driver NULL
    foreach iterm [[[sta::sta_to_db_pin $load] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "Late ECO: no buffer drives [get_full_name $load] after insertion"
    }
    set load [sta::find_pin "[$driver getName]/A"]
  }
  puts [format "%s: %d buffers placed along %.1f um" [$port getName] $count [ord::dbu_to_microns $planned]]
}

# ------------------------------------------------------------------------------
# Crossing hold
# ------------------------------------------------------------------------------

# The partition's timing view holds one delay for each arc, the late one,
# into which the partition's own 5% derate is already folded. The top then
# derates it early by 5% again, so a partition output reaches the top about
# 5% of the partition's internal delay later than it does in flat timing.
# In top-route-5, u_bank_5/bank_rsp_data[3] took 422.1 ps from the clock pin
# through the view and 406.6 ps through the partition's netlist at SS, and
# flat timing read hold 21.6 ps short at SS and 8.2 ps at FF where the top
# read +3.8 and +2.8. For the repair, the partitions' arcs are derated early
# by 0.905, the SDC's early derate over its late one, in place of the 0.95
# that the SDC gives every cell. Hold is repaired to 8 ps for the rest of
# the difference, which comes from the view's load on the clock pin.
set partition_cells [get_cells -filter "ref_name == pge_bank" *]
if {[llength $partition_cells] != 8} {
  error "Late ECO: [llength $partition_cells] partitions, not 8"
}
# Eleven pins were over the 320 ps limit at SS in the sign-off run of
# top-route-5, up to 380 ps at data pins of the collector's lane 5 entries,
# on nets that the ECO stage had repaired before they were routed again.
repair_design -slew_margin 20 -cap_margin 20

puts [format "Hold before: %.1f ps at SS, %.1f ps at FF" \
  [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
set_timing_derate -early -cell_delay 0.905 $partition_cells
puts [format "Hold with the partitions' early derate: %.1f ps at SS, %.1f ps at FF" \
  [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
repair_timing -hold -hold_margin 8 -setup_margin 0
puts [format "Hold repaired: %.1f ps at SS, %.1f ps at FF, setup %.1f ps at SS" \
  [worst_slack -corner slow -min] [worst_slack -corner fast -min] [worst_slack -corner slow -max]]

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Only the new cells move in legalization
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $routed_insts [$inst getName]]} {
    dict set new_insts [$inst getName] 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Late ECO: [dict size $new_insts] new cells"
join_query_region
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

global_route -end_incremental \
  -congestion_report_file $build/reports/12_late_eco_congestion.rpt

# Routing only the touched nets on top of the old wires stopped the
# detailed router with "checkConnectivity break" on query_data[12], after
# it had read many zero-length segments of the old wires. As in the ECO
# stage, every signal and clock wire is therefore removed, and the router
# follows the kept guides, updated for the touched nets.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Late ECO: $cleared nets to route again"

# Estimates for the rebuilt chains before routing
proc pin_slack {side corner name} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to [sta::find_pin $name]]
  if {![llength $ends]} {
    error "Late ECO: no path reaches $name"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
estimate_parasitics -global_routing
foreach entry $rebuilt {
  lassign $entry port pin
  set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  puts [format "%s, global route estimate: setup %.1f ps at SS, hold %.1f ps at FF" $name \
    [pin_slack max slow $name] [pin_slack min fast $name]]
}

detailed_route \
  -output_drc $build/reports/12_late_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

save_stage 12_late_eco
