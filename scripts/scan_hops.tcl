# ==============================================================================
# scan_hops.tcl    Scan hop hold slack and buffers of a database
# ==============================================================================

# openroad -exit scripts/scan_hops.tcl, with HOPS_ODB (database) and
# HOPS_OUT (folder), and optionally HOPS_SAMPLE (a file of capture flop names
# whose paths are written in full) and HOPS_SPEF (extracted parasitics, read
# at both corners). A partition's database needs BANK_DIR and
# BANK_THREADS as for its flow; with HOPS_LEVEL=top, the top's needs
# TOP_BUILD, TOP_ABSTRACT and TOP_SDC as for the top's flow.

if {[info exists ::env(HOPS_LEVEL)] && $::env(HOPS_LEVEL) eq "top"} {
  set top_corners {slow fast}
  source flow/scripts/top_setup.tcl
  read_db $::env(HOPS_ODB)
  set ::clock_tree_built 1
  read_top_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  source flow/scripts/bank_corners.tcl
  bank_open_built [file tail $::env(HOPS_ODB)]
}
# Global routing's estimate, with HOPS_ROUTE=1, or extracted parasitics,
# where given, replace the placement estimate
if {[info exists ::env(HOPS_ROUTE)] && $::env(HOPS_ROUTE)} {
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route
  estimate_parasitics -global_routing
}
set out $::env(HOPS_OUT)
file mkdir $out
if {[info exists ::env(HOPS_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(HOPS_SPEF)
  }

  # A database read back from DEF keeps hierarchical names that the SPEF's
  # names no longer find, and the nets left without parasitics read hold
  # misses that are not there. Stop on any loaded driver left unannotated.
  report_parasitic_annotation -report_unannotated > $out/unannotated.txt
  set stream [open $out/unannotated.txt]
  set listing [split [read $stream] "\n"]
  close $stream
  set unannotated 0
  foreach line $listing {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      incr unannotated
    }
  }
  if {$unannotated} {
    puts "Error: $unannotated loaded drivers without parasitics, see $out/unannotated.txt"
    exit 1
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock structure
# ------------------------------------------------------------------------------

# The clock gate above a leaf net, or "free" for the ungated tree
proc hops_gate {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return free }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return free }
    set net [$input getNet]
  }
}

proc hops_arrival {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk fast]} { return "" }
  return [format %.1f [sta::time_sta_ui [dict get $arrivals clk fast]]]
}

# ------------------------------------------------------------------------------
# Hops
# ------------------------------------------------------------------------------

worst_slack -max
set csv [open $out/hops.csv w]
puts $csv "capture,launch,same_leaf,same_gate,launch_arrival,capture_arrival,distance_um,buffers,hold_slack"
set gates [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]

  # Back from the scan input through buffers to the launching flop
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  set launch ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { set launch $driver; break }
    if {![regexp {^(BUF|HB)} $master]} break
    if {[string match scan_in_buffer* [$driver getName]]} break
    incr buffers
    set net [[$driver findITerm A] getNet]
  }
  if {$launch eq ""} continue

  set capture_net [[$inst findITerm CLK] getNet]
  set launch_net [[$launch findITerm CLK] getNet]
  foreach clock_net [list $capture_net $launch_net] {
    if {![dict exists $gates [$clock_net getName]]} {
      dict set gates [$clock_net getName] [hops_gate $clock_net]
    }
  }
  set same_leaf [expr {$capture_net eq $launch_net}]
  set same_gate [expr {[dict get $gates [$capture_net getName]] eq [dict get $gates [$launch_net getName]]}]
  lassign [[$inst findITerm SI] getAvgXY] found x1 y1
  lassign [[$launch findITerm QN] getAvgXY] found x2 y2
  set pin [sta::find_pin "$name/SI"]
  puts $csv [join [list $name [$launch getName] $same_leaf $same_gate \
    [hops_arrival [sta::find_pin "[$launch getName]/CLK"]] \
    [hops_arrival [sta::find_pin "$name/CLK"]] \
    [format %.1f [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]] $buffers \
    [format %.1f [get_property $pin slack_min]]] ,]
}
close $csv

# ------------------------------------------------------------------------------
# Sample paths
# ------------------------------------------------------------------------------

if {[info exists ::env(HOPS_SAMPLE)] && [file exists $::env(HOPS_SAMPLE)]} {
  set source [open $::env(HOPS_SAMPLE)]
  set names [split [string trim [read $source]] "\n"]
  close $source
  set report [open $out/sample_paths.txt w]
  close $report
  foreach name $names {
    report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 \
      -to [sta::find_pin "$name/SI"] >> $out/sample_paths.txt
  }
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Worst hold of the scan inputs and of every other endpoint, at each corner
set summary [open $out/classes.txt w]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_inputs [sta::find_pin "[$inst getName]/SI"]
  }
}
foreach corner {slow fast} {
  set worst_all [worst_slack -min -corner $corner]
  set_false_path -hold -to $scan_inputs
  set worst_functional [worst_slack -min -corner $corner]
  unset_path_exceptions -hold -to $scan_inputs
  puts $summary [format "%-5s hold, all endpoints %7.1f ps, functional %7.1f ps" \
    $corner $worst_all $worst_functional]
}
close $summary
