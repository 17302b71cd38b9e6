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

# The chains' pins lie south of the centre channel, so every chain leaves the
# centre and comes back to it. The flops are split at the die's middle into
# a west and an east half, each half by height into a lower and an upper
# pair of bands, and each chain walks out along one band of its pair and back
# along the other, in 10 um columns, up one column and down the next. The
# column next to the centre is walked upwards going out and downwards coming
# back, so that both chain ends lie low in the spine.
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]

proc split_half {flops index} {
  set sorted [lsort -integer -index $index $flops]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc walk {band centre bin outward} {
  set keyed {}
  foreach flop $band {
    lassign $flop inst x y
    set column [expr {abs($x - $centre) / $bin}]
    set along [expr {($column % 2 == 0) == $outward ? $y : -$y}]
    lappend keyed [list $inst $column $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 [expr {$outward ? "-increasing" : "-decreasing"}] $keyed]
  return [lmap flop $keyed {lindex $flop 0}]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {($total + $chains - 1) / $chains > $max_length} {
  error "$total flops need chains over $max_length"
}

set ordered {}
foreach half [split_half $flops 1] {
  foreach pair [split_half $half 2] {
    lassign [split_half $pair 2] low high
    lappend ordered [concat [walk $low $centre $bin 1] [walk $high $centre $bin 0]]
  }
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
