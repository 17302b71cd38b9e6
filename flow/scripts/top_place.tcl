# ==============================================================================
# top_place.tcl    Port buffers, design repair and detailed placement
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_db $build/6_scan_stitch.odb
read_top_constraints

estimate_parasitics -placement
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port registers on the reset
# ------------------------------------------------------------------------------

# rst_n clears the handshake register of each stream port within the cycle,
# from the south edge to ports up to 540 um away. Global placement leaves the
# register at its own port, so it moves to the point of the way from the
# reset pin to the port's pin (up the centre channel, then along its row)
# that divides the way in proportion to the time left on each side. The
# external delays are those of the SDC.
set period  1000.0
set outside {rst_n 500.0 ingest_ready 450.0 query_ready 650.0 group_valid 500.0}

# Registers and output ports that a net reaches through logic alone
proc reached {net} {
  set registers {}
  set ports {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list [lsort -unique $registers] $ports]
}

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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

# Gates that feed only the moved register go with it, or the reset would
# still run to the port and back. The walk stops at a net with more loads.
proc move_cone {iterms x y} {
  set moved 0
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set gate [$other getInst]
      if {![$other isOutputSignal] || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
        continue
      }
      $gate setLocation $x $y
      incr moved
      set inputs [lmap pin [$gate getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      incr moved [move_cone $inputs $x $y]
    }
  }
  return $moved
}

set reset_port [$block findBTerm rst_n]
lassign [pin_centre $reset_port] reset_x reset_y
set reset_side [expr {$period - [dict get $outside rst_n]}]
foreach register [lindex [reached [$reset_port getNet]] 0] {
  set output NULL
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  # A chain's last flop also reaches its scan output
  set driven [lmap port [lindex [reached $output] 1] {
    expr {[dict exists $outside [$port getName]] ? $port : [continue]}
  }]
  if {[llength $driven] != 1} {
    continue
  }
  set port [lindex $driven 0]
  lassign [pin_centre $port] port_x port_y
  lassign [$register getLocation] x y
  set way [list [list $reset_x $reset_y] [list $reset_x $y] [list $port_x $y] [list $port_x $port_y]]
  set length 0
  foreach from [lrange $way 0 end-1] to [lrange $way 1 end] {
    incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set port_side [expr {$period - [dict get $outside [$port getName]]}]
  lassign [way_point $way [expr {round($length * $reset_side / ($reset_side + $port_side))}]] new_x new_y
  $register setLocation $new_x $new_y
  set gates [move_cone [list [$register findITerm D]] $new_x $new_y]
  puts [format "Reset port register %s for %s: %.1f um of way, moved from (%.1f, %.1f) to (%.1f, %.1f) with %d gates" \
    [$register getName] [$port getName] [ord::dbu_to_microns $length] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y] $gates]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs

# The ready register has only an inverted output, and the inverter behind it
# also serves the dispatcher in the spine, so the port's path would run down
# the channel and back through repeaters. The port buffer gets its own copy
# of that inverter, fed straight from the register, and the copy joins the
# fence.
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}

set group [$block findGroup query_port]
if {$group ne "NULL"} {
  foreach port [$block getBTerms] {
    if {![string match query_* [$port getName]] || [$port getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [[$port getNet] getITerms] {
      set buffer [$load getInst]
      set input [input_of $buffer]
      set driver [driver_of $input]
      while {[string match BUF* [[[$driver getInst] getMaster] getName]]
             && [[$driver getInst] getGroup] ne $group} {
        set driver [driver_of [input_of [$driver getInst]]]
      }
      set original [$driver getInst]
      if {[$original getGroup] eq $group} {
        continue
      }
      set copy [odb::dbInst_create $block [$original getMaster] "[$original getName]_[$port getName]"]
      foreach iterm [$original getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$port getName]_port"]
      [$copy findITerm [[$driver getMTerm] getName]] connect $net
      set old [$input getNet]
      $input disconnect
      $input connect $net

      # Repeaters left without a load go
      while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set repeater [[lindex [$old getITerms] 0] getInst]
        if {![string match BUF* [[$repeater getMaster] getName]]} {
          break
        }
        set next [[input_of $repeater] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $old
        set old $next
      }
      $group addInst $copy
      $copy setLocation {*}[$buffer getLocation]
      $copy setPlacementStatus PLACED
      puts "Port [$port getName]: own copy of [$original getName]"
    }
  }
}
join_query_region

repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_design
join_query_region

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 7_place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/7_place.rpt

set block [ord::get_db_block]
set die   [$block getDieArea]
set spine_low  1e9
set spine_high 0
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $inst
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
      set spine_low [expr {min($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {max($spine_high, [$box yMin])}]
    }
  }
}

# Own cells, without taps, and their area inside the spine
set cells 0
set taps 0
set flops 0
set buffers 0
set area 0.0
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $size}]
  lassign [$inst getLocation] x y
  if {$y >= $spine_low && $y < $spine_high} {
    set spine_area [expr {$spine_area + $size}]
  }
}
set spine_um2 [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [expr {$spine_high - $spine_low}]]}]

set channel_area [expr {$area - $spine_area}]
set stream [open $report w]
puts $stream [format "%-28s %10d" "cells, own"          $cells]
puts $stream [format "%-28s %10d" "scan flops"          $flops]
puts $stream [format "%-28s %10d" "buffers"             $buffers]
puts $stream [format "%-28s %10d" "tap cells"           $taps]
puts $stream [format "%-28s %10.1f" "cell area, um2"      $area]
puts $stream [format "%-28s %10.1f" "in spine, um2"       $spine_area]
puts $stream [format "%-28s %10.1f" "in channels, um2"    $channel_area]
puts $stream [format "%-28s %10.1f" "spine, um2"          $spine_um2]
puts $stream [format "%-28s %10.1f" "spine utilization, %" [expr {100.0 * $spine_area / $spine_um2}]]
puts $stream [format "%-28s %10.1f" "worst setup slack, ps" [worst_slack -max]]
puts $stream [format "%-28s %10.1f" "total negative slack, ps" [total_negative_slack -max]]
close $stream

# Worst paths, then the hops between partition pins and the spine
set paths {-path_delay max -format full -fields {fanout cap slew} -digits 1}
report_checks {*}$paths -group_path_count 20 -endpoint_path_count 1 > $build/reports/7_place_worst.rpt
report_checks {*}$paths -from [get_ports {query_*}] -group_path_count 5 > $build/reports/7_place_query.rpt
report_checks {*}$paths -to [get_ports {query_*}]                      >> $build/reports/7_place_query.rpt
report_checks {*}$paths -through [get_pins u_bank_*/lane_req_*]         > $build/reports/7_place_lane_req.rpt
report_checks {*}$paths -through [get_pins u_bank_*/bank_req_*]         > $build/reports/7_place_bank_req.rpt
report_checks {*}$paths -through [get_pins u_bank_*/bank_rsp_*]         > $build/reports/7_place_bank_rsp.rpt
report_checks {*}$paths -through [get_pins u_bank_*/lane_rsp_*]         > $build/reports/7_place_lane_rsp.rpt
report_checks {*}$paths -through [get_pins {u_bank_*/load_* u_bank_*/lane_query_* u_bank_*/lane_row_*}] \
  > $build/reports/7_place_buses.rpt
