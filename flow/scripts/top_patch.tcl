# ==============================================================================
# top_patch.tcl    Clock pin and slew patches on the routed top
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl

read_db $build/12_late_eco.odb
set block [ord::get_db_block]
file mkdir $build/reports

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the wires that it reads. Done
# in this session, it left the detailed router of rebuild-4's first patch
# run with 1.39 million violations at 40% of its first pass, so the routed
# database is extracted in a process of its own and only its SPEF is read
# here. The parasitics come ahead of the constraints, so that the port
# reference register is chosen on extracted clock arrivals, as in sign-off.
set spef $build/12_late_eco.spef
exec env EXTRACT_DB=$build/12_late_eco.odb EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -exit [file dirname [info script]]/top_extract.tcl \
  > $build/logs/patch_extract.log 2>@1
foreach corner $top_corners {
  read_spef -corner $corner $spef
}
file delete $spef
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

proc report_state {label} {
  set slew_pins [sta::max_slew_violation_count]
  puts [format "%s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d slew violations" \
    $label [worst_slack -corner slow -max] [worst_slack -corner slow -min] \
    [worst_slack -corner fast -min] $slew_pins]
}
report_state "Late ECO, extracted"

# Each signal and clock net's pins and their places, to find the nets that
# the patches touch
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [net_signature $net]
  }
}
set routed_insts {}
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] 1
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ------------------------------------------------------------------------------
# Registers on branch nets
# ------------------------------------------------------------------------------

# The tree stage's stray register move hung u_crossbar/rsp_data[1][0] of
# rebuild-3 on a branch net, one level above the leaves, where its clock pin
# read 125.6 ps of slew at TT in sign-off against the specification's 60. A
# register on a branch net, which drives more clock buffers than registers,
# moves to the output net of the nearest of those buffers, a leaf net like
# those of its neighbours. Leaf nets that feed a port register's delay
# buffers keep their registers.
proc clock_buffer_loads {net} {
  set buffers {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return [expr {[llength $buffers] > $registers ? $buffers : {}}]
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set buffers [clock_buffer_loads $net]
  if {![llength $buffers]} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set nearest NULL
  set distance 0
  foreach buffer $buffers {
    lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
    set length [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$nearest eq "NULL" || $length < $distance} {
      set nearest $buffer
      set distance $length
    }
  }
  set leaf [[$nearest findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf
  incr moved
  puts [format "Register %s: from branch net %s to leaf net %s, %.1f um from its buffer" \
    [$inst getName] [$net getName] [$leaf getName] [ord::dbu_to_microns $distance]]
}
puts "Registers moved from branch nets: $moved"

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------

# The late ECO repairs slew on global routing estimates before every wire is
# routed again. In rebuild-3, scan_in[2] then reached u_bank_3 over 141 um
# of channel behind a BUFx3, with 373 ps at SS against the 320 ps limit, in
# this extraction and in sign-off alike. Repair here works on the extracted
# wires.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *SEQ_SLVT*/* BUFx*_ASAP7_75t_SL}]

# Repair reads its own estimate of a changed net, and in top-5 it kept four
# scan and query nets of about 150 um down the channels under the limit by
# that estimate, while their extraction read 326 to 374 ps. Each load pin
# over the limit on the extracted wires therefore gets a repeater halfway
# along its way, in the channel, where the long leg of the route runs: at
# the x of whichever end lies nearer the die's north or south edge.
set violators $build/reports/13_patch_violators.rpt
report_check_types -max_slew -violators > $violators
set stream [open $violators]
set slew_pins [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} [read $stream]]
close $stream
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set repeaters 0
foreach {line name} $slew_pins {
  set load [$block findITerm $name]
  if {$load eq "NULL" || [$load getNet] eq "NULL" || [$load isOutputSignal]} {
    continue
  }
  set driver NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set x [expr {abs($driver_y - $die_middle) > abs($load_y - $die_middle) ? $driver_x : $load_x}]
  set y [expr {($driver_y + $load_y) / 2}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [sta::find_pin $name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name slew_repeater -net_name slew_repeater_net
  incr repeaters
  puts [format "Slew repeater for %s at (%.1f, %.1f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "Slew repeaters: $repeaters"

repair_design -slew_margin 10 -cap_margin 10
report_state "Patched, before routing"

# ------------------------------------------------------------------------------
# Placement and routing
# ------------------------------------------------------------------------------

# Only the new cells move in legalization
set new_insts 0
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $routed_insts [$inst getName]]} {
    incr new_insts
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Patch: $new_insts new cells"

# A routed database with nothing to patch is taken as it is, since routing
# every net again costs over an hour and moves slack by a few ps.
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {SIGNAL CLOCK}
      && (![dict exists $before $name] || [dict get $before $name] ne [net_signature $net])} {
    incr changed
  }
}
if {$moved == 0 && $repeaters == 0 && $new_insts == 0 && $changed == 0} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Patch: routed database is clean, nothing to patch"
  save_stage 13_patch
  report_check_types -max_slew -max_capacitance -violators > $build/reports/13_patch_electrical.rpt
  exit
}
join_query_region
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# The nets whose pins changed or moved, for the log
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    lappend touched $name
  }
}
puts "Patch: [llength $touched] nets changed: [lrange $touched 0 19]"

global_route -end_incremental \
  -congestion_report_file $build/reports/13_patch_congestion.rpt

# Routing only the changed nets among the old wires failed in rebuild-4.
# The router stopped with DRT-1231 on scan enable pins of untouched nets,
# which had lost their access points (two in turn, each found ten minutes
# into a pass), and once past that it ended 64 passes with 177 violations,
# 135 of them shorts between the new buffers' nets and old wires that it
# did not move. As in the ECO stages, every signal and clock wire is
# therefore removed, and the router follows the kept guides, updated for
# the changed nets.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Patch: $cleared nets to route again"

detailed_route \
  -output_drc $build/reports/13_patch_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} {
  error "Patch: $violations routing violations remain"
}

save_stage 13_patch

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# Written after the database, since extraction changes the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/13_patch.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/13_patch.spef
}
file delete $build/13_patch.spef
report_state "Patched and routed, extracted"
report_check_types -max_slew -max_capacitance -violators > $build/reports/13_patch_electrical.rpt
