# ==============================================================================
# top_scan_stitch.tcl    Four chains of the top's own flops, by location
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_db $build/5_global_place.odb
read_top_constraints

set block      [ord::get_db_block]
set chains     4
set first_port 32
set max_length 2500
set bin        [ord::microns_to_dbu 10.0]

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# The spine is cut west to east into one stretch per chain. Each stretch is
# walked in 10 um columns, up one column and down the next.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set length [expr {($total + $chains - 1) / $chains}]
if {$length > $max_length} {
  error "$total flops need chains of $length, over $max_length"
}

set ordered {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set stretch [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set keyed {}
  foreach flop $stretch {
    lassign $flop inst x y
    set column [expr {$x / $bin}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $inst $column $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  lappend ordered [lmap flop $keyed {lindex $flop 0}]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_chain"]
    $port connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$first_port + $chain}]
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst [lindex $ordered $chain] {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties the chain's output low. Drop the tie and its net, and let
  # the last flop drive the port.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
  puts "Chain $index: [llength [lindex $ordered $chain]] flops"
}

save_stage 6_scan_stitch
