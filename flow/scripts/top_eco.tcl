# ==============================================================================
# top_eco.tcl    Repair on extracted parasitics and incremental routing
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/scan_order.tcl

read_db $build/10_detail_route.odb
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir $build/reports

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The long scan and port nets come out slower once routed than their
# estimates, so slew and the last setup and hold misses are repaired against
# extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_detail_route.spef
foreach corner $top_corners {
  read_spef -corner $corner $build/10_detail_route.spef
}

proc timing_summary {title} {
  global top_corners build
  foreach corner $top_corners {
    puts [format "%s, %s: setup %.1f ps, hold %.1f ps" $title $corner \
      [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  }
  report_check_types -max_slew -max_capacitance -violators > $build/reports/11_eco_electrical.rpt
  set stream [open $build/reports/11_eco_electrical.rpt]
  set count [regexp -all -line {VIOLATED} [read $stream]]
  close $stream
  puts "$title: $count slew and load violations"
  return $count
}
set electrical [timing_summary "Routed"]

# The routed database keeps its global routing guides. Global routing starts
# from them here, so that only the nets that the repair touches get new
# guides.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *SEQ_SLVT*/* BUFx*_ASAP7_75t_SL}]

# The partition's view puts 17 fF on its clock pin, and the BUFx2 delay
# buffer that the clock tree stage left in front of it gave 111 ps of slew
# there at SS, and 442 ps from the pin to a chain end. Each such buffer
# becomes a BUFx6f, which brings the partition's registers about 40 ps
# earlier; the repair below takes up the hold that this costs.
set partition_drivers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach other [[[$inst findITerm clk] getNet] getITerms] {
    set driver [$other getInst]
    if {[$other isOutputSignal] && [[$driver getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
      replace_cell [get_cells [$driver getName]] BUFx6f_ASAP7_75t_L
      incr partition_drivers
      puts "Partition [$inst getName]: clock pin driver [$driver getName] resized to BUFx6f"
    }
  }
}

# A register on a port path more than 40 ps from the registers' mean at
# either corner, against sign-off's 50 ps, moves to the leaf clock net within
# 80 um, under the same clock source, whose registers lie closest to the
# mean.
set means [lmap corner $top_corners {mean_clock_arrival clk $corner}]
proc mean_offsets {pin} {
  global top_corners means
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [lmap corner $top_corners mean $means {
    expr {[sta::time_sta_ui [dict get $arrival clk $corner]] - $mean}
  }]
}
proc furthest {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

# Only the tree's own leaf nets take registers. A net that the clock tree
# stage made for one register's delay buffer took 84 ingest skid registers
# in top-route-5's first ECO run, all on one BUFx2. A leaf takes at most
# four moved registers.
set leaves {}
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getGroup] ne "NULL"} {
    continue
  }
  if {$net ne "NULL" && [string match *clk_delay* [$net getName]]} {
    continue
  }
  if {$net ne "NULL" && ![dict exists $leaves $net]} {
    dict set leaves $net [list [furthest [mean_offsets $clock_pin]] [clock_source $net]]
  }
}

# The SDC counts the port delays from the register that it found nearest
# the mean arrival when it was read. A move or a delay buffer that shifts
# that register's clock shifts every port budget with it: in top-route-5's
# first ECO runs the reference was u_group_skid/out_data[102], behind the
# group skid buffer's clock gate, so the gate's eight delay buffers moved
# every port input 180 ps later and the repair worked on those figures. The
# reference register is not moved, and its clock gate gets no buffers.
set reference_insts {}
foreach key [array names ::clock_arrival::chosen clk,*] {
  dict set reference_insts [[[sta::sta_to_db_pin $::clock_arrival::chosen($key)] getInst] getName] 1
}
if {![dict size $reference_insts]} {
  error "ECO: the SDC's port reference register is not known"
}
set reference_sources {}
foreach name [dict keys $reference_insts] {
  dict set reference_sources [clock_source [[[$block findInst $name] findITerm CLK] getNet]] 1
}
puts "Port reference: [dict keys $reference_insts], clock source [dict keys $reference_sources]"

set port_registers [port_registers]
set reach [ord::microns_to_dbu 80.0]
set moved 0
set taken {}
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst  [$iterm getInst]
  if {![dict exists $port_registers [$inst getName]] || [$inst getGroup] ne "NULL"
      || [dict exists $reference_insts [$inst getName]]} {
    continue
  }
  set now [furthest [mean_offsets $clock_pin]]
  if {$now <= 40.0} {
    continue
  }
  lassign [$inst getLocation] x y
  set source [clock_source [$iterm getNet]]
  set best NULL
  set best_offset [expr {$now - 5.0}]
  dict for {net entry} $leaves {
    lassign $entry offset net_source
    if {$net_source ne $source || ([dict exists $taken $net] && [dict get $taken $net] >= 4)} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) < $reach && $offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best ne "NULL"} {
    $iterm disconnect
    $iterm connect $best
    dict incr taken $best
    incr moved
    puts [format "Port register %s: %.1f ps off the mean, moved to %s at %.1f ps" \
      [$inst getName] $now [$best getName] $best_offset]
  }
}

# A port register behind a clock gate is clocked up to 90 ps ahead of the
# reference that its port delay counts from, once the tree's 5% derate is
# applied to its 700 ps, so the group port's ready path missed setup by 34 ps
# at global route. Such a gate gets delay buffers ahead of its clock pin, one
# at a time, while its registers' port inputs miss setup and keep less slack
# than their port outputs, since the delay moves slack from one to the other.
# Hold repair below takes up what the delay costs.
proc path_slack {side args} {
  set path [lindex [find_timing_paths -path_delay $side {*}$args -group_path_count 1] 0]
  return [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
}

set gated {}
foreach name [dict keys $port_registers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set source [$block findInst [clock_source [$clock_pin getNet]]]
  if {$source ne "NULL" && [string match ICG* [[$source getMaster] getName]]} {
    dict lappend gated [$source getName] $name
  }
}

set gate_buffers 0
dict for {gate registers} $gated {
  if {[dict exists $reference_sources $gate]} {
    puts "Clock gate $gate: drives the port reference register, no delay buffers"
    continue
  }
  set data_pins  [lmap name $registers {sta::find_pin $name/D}]
  set clock_pins [lmap name $registers {sta::find_pin $name/CLK}]
  set added 0
  while {$added < 8} {
    set input_slack  [path_slack max -from [all_inputs] -to $data_pins]
    set output_slack [path_slack max -from $clock_pins -to [all_outputs]]
    if {$input_slack >= 10.0 || $output_slack - $input_slack < 15.0} {
      break
    }
    set gate_inst [$block findInst $gate]
    lassign [$gate_inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [sta::find_pin $gate/CLK] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name gate_clk_delay -net_name gate_clk_delay_net
    incr added
    incr gate_buffers
  }
  if {$added} {
    puts [format "Clock gate %s: %d delay buffers, port input slack %.1f ps, output slack %.1f ps" \
      $gate $added [path_slack max -from [all_inputs] -to $data_pins] \
      [path_slack max -from $clock_pins -to [all_outputs]]]
  }
}

# A routed database that is clean at both corners, with no register to move,
# is taken as it is, since routing every net again costs 40 minutes and
# some of the margin that it was routed with.
set clean [expr {$electrical == 0 && $moved == 0 && $gate_buffers == 0 && $partition_drivers == 0}]
foreach corner $top_corners {
  if {[worst_slack -corner $corner -max] < 0 || [worst_slack -corner $corner -min] < 2} {
    set clean 0
  }
}
if {$clean} {
  puts "ECO: routed database is clean, nothing to repair"
  save_stage 11_eco
  exit
}

# The second detailed route moved slack by up to 24 ps when it followed a
# fresh global route, and stays within about 7 ps on the kept guides. Hold is
# repaired to 15 ps and setup to 5 ps to cover that.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5

# Hold from the partitions into the top's registers read up to 11 ps lower
# in flat timing, with the partitions' netlists and wires, than through
# their timing views, which leave out the clock pin's load and the slew at
# the partition's first clock buffer (Run Record: Flat Timing, third run).
# The paths from a partition into the registers that capture from it are
# repaired with 10 ps more hold uncertainty; their setup uncertainty is set
# again as it stands, since a pin's uncertainty replaces the clock's. A pin's
# uncertainty covers every check of the flop, so the same flops' inputs that
# no partition reaches, and every scan input, are left out of that pass.
# They are repaired afterwards to their own margins, the functional paths to
# 15 ps and the scan hops on one leaf to the scan margin. In rebuild-3 the
# uncertainty on every check of the crossing registers took 5,864 hold
# buffers in this stage.
set stream [open $sdc_func]
set sdc_text [read $stream]
close $stream
if {![regexp {set_clock_uncertainty -setup (\S+) \[get_clocks clk\]} $sdc_text -> setup_uncertainty]
    || ![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk\]} $sdc_text -> hold_uncertainty]} {
  error "ECO: clock uncertainty not found in $sdc_func"
}
set partition_outputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pge_bank" *]] {
  if {[get_property $pin direction] eq "output"} {
    lappend partition_outputs $pin
  }
}
set crossing_registers {}
set crossing_ends {}
foreach end [get_fanout -from $partition_outputs -endpoints_only -flat] {
  if {[$end is_top_level_port]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $end] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set crossing_registers [$inst getName] 1
    dict set crossing_ends [get_full_name $end] 1
  }
}
set crossing_clock_pins {}
foreach clock_pin [sta::all_registers -clock_pins] {
  if {[dict exists $crossing_registers [[[sta::sta_to_db_pin $clock_pin] getInst] getName]]} {
    lappend crossing_clock_pins $clock_pin
  }
}
if {![llength $crossing_clock_pins]} {
  error "ECO: no register captures from a partition"
}
proc crossing_hold {} {
  global top_corners crossing_clock_pins
  set data_pins [get_pins -of_objects [get_cells -of_objects $crossing_clock_pins] -filter "direction == input"]
  return [lmap corner $top_corners {
    format %.1f [sta::time_sta_ui [[lindex [find_timing_paths -path_delay min -corner $corner \
      -to $data_pins -group_path_count 1] 0] slack]]
  }]
}
puts "Crossing registers: [llength $crossing_clock_pins], hold [crossing_hold] ps"
# The pass leaves out every scan input and the crossing registers' other
# inputs, which no partition reaches, by one hold false path to them. A pin
# that both a partition and the top reach keeps the extra uncertainty on its
# paths from the top as well. An exception with -from and -to lists of this
# size stopped OpenSTA when it was unset.
set excluded [top_scan_inputs]
foreach pin [get_pins -of_objects [get_cells -of_objects $crossing_clock_pins] -filter "direction == input"] {
  if {![dict exists $crossing_ends [get_full_name $pin]]} {
    lappend excluded $pin
  }
}
set_false_path -hold -to $excluded
set_clock_uncertainty -setup $setup_uncertainty $crossing_clock_pins
set_clock_uncertainty -hold [expr {$hold_uncertainty + 10}] $crossing_clock_pins
puts "Crossing paths with 10 ps more hold uncertainty: hold [crossing_hold] ps"
repair_timing -hold -hold_margin 15 -setup_margin 0
set_clock_uncertainty -hold $hold_uncertainty $crossing_clock_pins
unset_path_exceptions -hold -to $excluded
puts "Crossing paths repaired: hold [crossing_hold] ps"
top_repair_hold 15 -setup_margin 0
join_query_region
detailed_placement
check_placement -verbose
global_connect
clear_pins_of_straps
timing_summary "Repaired"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# An incremental detailed route on top of the old wires diverged, and one
# after a fresh global route moved the clock wires and with them the hold
# slack. Every signal and clock wire is therefore removed, and the detailed
# router follows the kept guides, updated for the touched nets.
global_route -end_incremental \
  -congestion_report_file $build/reports/11_eco_congestion.rpt

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO: $cleared nets to route again"

detailed_route \
  -output_drc $build/reports/11_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

save_stage 11_eco
