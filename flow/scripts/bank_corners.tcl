# ==============================================================================
# bank_corners.tcl    Slow and fast corners for the bank stages after placement
# ==============================================================================

set_thread_count $::env(BANK_THREADS)
set bank_dir $::env(BANK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Setup is repaired at SS and hold at both corners. The SRAMs have a typical
# view only, which serves both corners under the SDC's 10% derate.
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner \
        [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# Flops, clock gates and clock buffers stay LVT, and SLVT is left to repair
set bank_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* SDF*_ASAP7_75t_SL}

# Hold repair by path class (Specification, section 11). Scan hops whose
# flops share a leaf net are left out while everything else is repaired to
# the stage's margin, and are then repaired to 8 ps, below the 14 ps that
# such a hop holds at FF with no buffer.
source flow/scripts/scan_order.tcl
set bank_scan_margin 8

# Worst hold over both corners, with or without the scan hops on one leaf
proc bank_worst_hold {{leaf_hops 1}} {
  set leaf_inputs [expr {$leaf_hops ? {} : [scan_leaf_inputs]}]
  if {[llength $leaf_inputs]} { set_false_path -hold -to $leaf_inputs }
  set hold [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  if {[llength $leaf_inputs]} { unset_path_exceptions -hold -to $leaf_inputs }
  return $hold
}

proc bank_repair_hold {margin args} {
  set leaf_inputs [scan_leaf_inputs]
  if {[llength $leaf_inputs]} { set_false_path -hold -to $leaf_inputs }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[llength $leaf_inputs]} { unset_path_exceptions -hold -to $leaf_inputs }
  repair_timing -hold -hold_margin $::bank_scan_margin {*}$args
}

# ------------------------------------------------------------------------------
# Stage input
# ------------------------------------------------------------------------------

# As bank_open, with the tree built: the SDC's port budgets then count from
# the mean clock arrival.
proc bank_open_built {odb} {
  global bank_dir platform bank_dont_use
  read_db $bank_dir/$odb
  set ::bank_scan_free 1
  set ::clock_tree_built 1
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M6 -clock M4-M6
  estimate_parasitics -placement
  read_sdc constraints/pge_bank.func.sdc

  # Scan enable only switches in shift mode, at a tenth of the clock, so its
  # setup is left out here while its hold and the shift paths stay timed
  set_false_path -setup -from [get_ports scan_en]
  set_dont_use $bank_dont_use
}

# ------------------------------------------------------------------------------
# Stage report
# ------------------------------------------------------------------------------

# Utilization counts cells, taps, buffers and macros over the core, without
# fill and decap
proc bank_report {stage seconds {extra {}}} {
  global bank_dir
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set cells 0
  set slvt 0
  set buffers 0
  set hold_buffers 0
  set clock_buffers 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL $name]} { incr slvt }
      if {[regexp {^(BUF|HB)} $name]} { incr buffers }
      if {[string match hold* [$inst getName]]} { incr hold_buffers }
      if {[string match clkbuf* [$inst getName]] || [string match bank_clock* [$inst getName]] ||
          [string match bank_leaf* [$inst getName]]} {
        incr clock_buffers
      }
    }
  }
  # Buffers between a flop's output and a scan input, with no logic between
  set scan_buffers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      dict set scan_buffers [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  set report [open $bank_dir/reports/$stage.txt w]
  puts $report [format "cells                 %8d" $cells]
  puts $report [format "buffers               %8d" $buffers]
  puts $report [format "clock buffers         %8d" $clock_buffers]
  puts $report [format "hold buffers          %8d" $hold_buffers]
  puts $report [format "scan input buffers    %8d" [dict size $scan_buffers]]
  puts $report [format "SLVT cells            %8d   %5.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $report [format "cell area             %10.1f um2" $cell_area]
  puts $report [format "tap area              %10.1f um2" $tap_area]
  puts $report [format "macro area            %10.1f um2" $macro_area]
  puts $report [format "fill and decap area   %10.1f um2" $fill_area]
  puts $report [format "core area             %10.1f um2" $core_area]
  puts $report [format "utilization           %10.2f %%" $utilization]
  foreach corner {slow fast} {
    puts $report [format "worst setup, %-4s     %10.1f ps" $corner [worst_slack -max -corner $corner]]
    puts $report [format "worst hold, %-4s      %10.1f ps" $corner [worst_slack -min -corner $corner]]
  }
  puts $report [format "total setup, slow     %10.1f ps" [total_negative_slack -max]]
  puts $report [format "total hold            %10.1f ps" [total_negative_slack -min]]
  foreach line $extra { puts $report $line }
  puts $report [format "wall time             %8d s" $seconds]
  close $report
}
