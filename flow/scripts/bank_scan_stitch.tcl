# ==============================================================================
# bank_scan_stitch.tcl    Scan chains stitched by placement
# ==============================================================================

source flow/scripts/bank_load.tcl
bank_open 3_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chains 4

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total > $chains * 2500} { error "$total flops exceed $chains chains of 2,500" }

# Each chain takes an equal share of the flops, in strips from west to east.
# It climbs the west half of its strip and returns down the east half, both
# in bands of 8 rows walked in alternating directions, so that both ends lie
# near the scan pins on the south edge.
set band [expr {round(2.16 * $dbu)}]

proc bank_serpentine {flops band upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop name x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $name]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set by_x [lsort -integer -index 1 $flops]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half  [expr {[llength $strip] / 2}]
  set west  [lrange $strip 0 [expr {$half - 1}]]
  set east  [lrange $strip $half end]
  lappend chain_flops [concat [bank_serpentine $west $band 1] [bank_serpentine $east $band 0]]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# The scan flop has only QN, so every stage inverts. Each port gets a buffer
# placed at its pin.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc bank_port_buffer {block buffer port_name name} {
  set bterm [$block findBTerm $port_name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [$box xMin] [expr {[$box yMax] + 2000}]
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $bank_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $chain_flops $chain]

  set input_buffer [bank_port_buffer $block $buffer "scan_in\[$chain\]" scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous

  foreach name $names {
    set flop [$block findInst $name]
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_QN]
      [$flop findITerm QN] connect $previous
    }
  }

  set output_buffer [bank_port_buffer $block $buffer "scan_out\[$chain\]" scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]

  puts $report [format "chain %d  %5d flops  %s ... %s" $chain [llength $names] \
    [lindex $names 0] [lindex $names end]]
}
close $report

global_connect

write_db $bank_dir/3_2_scan_stitch.odb
