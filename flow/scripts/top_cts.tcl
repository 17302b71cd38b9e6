# ==============================================================================
# top_cts.tcl    Clock tree, partition clock offsets and timing repair
# ==============================================================================

set top_corners {slow fast}
source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/scan_order.tcl

read_db $build/7_place.odb
read_top_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
file mkdir $build/reports

# ------------------------------------------------------------------------------
# Partition insertion delay
# ------------------------------------------------------------------------------

# Each view gives the partition's own clock latency as its clock tree path
# arcs, in ps. The midpoint of early and late is what the registers inside
# see on average. A view of the placed partition has no tree, only one
# unbuffered clock net whose late arc is several times its early one. Such a
# latency means nothing: the tree builder then ignores it and no partition
# is offset.
proc partition_latency {corner} {
  global abstract
  set stream [open $abstract/pge_bank_$corner.lib]
  set text [read $stream]
  close $stream
  set latency {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] \
      {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "no ${side}_clock_tree_path in the $corner view"
    }
    dict set latency $side $value
  }
  if {[dict get $latency max] > 3 * [dict get $latency min]} {
    return {}
  }
  return [expr {([dict get $latency min] + [dict get $latency max]) / 2.0}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
set placed_view 0
foreach corner $top_corners {
  set latency [partition_latency $corner]
  if {$latency eq ""} {
    set placed_view 1
    set latency 0.0
  }
  dict set bank_latency $corner $latency
  puts [format "Partition latency, %s: %.1f ps" $corner $latency]
}
set insertion [expr {$placed_view ? "-no_insertion_delay" : ""}]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The query fence lies some 250 um north of the spine, and the tree builder
# clocked it late as one far cluster. Its registers come off the clock before
# the tree is built and get a branch of their own afterwards.
set db    [ord::get_db]
set group [$block findGroup query_port]
set fence_clock_pins {}
if {$group ne "NULL"} {
  foreach inst [$group getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend fence_clock_pins $pin
      $pin disconnect
    }
  }
}

# ------------------------------------------------------------------------------
# Clock trunk
# ------------------------------------------------------------------------------

# The clock runs from its pin up the centre channel to the middle of the
# spine, and from there in a balanced tree along the spine to one tap in the
# middle of each partition column. The sinks of a column hang on its tap and
# its two partitions one stage above, so that launch and capture of a
# crossbar hop share the trunk. Left to itself, the tree builder drove the
# partitions from a tree of their own that parted from the registers' tree at
# the clock pin. Clock buffers stay LVT.
set clock_buffer BUFx12_ASAP7_75t_L
set trunk_step   70.0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]

proc trunk_buffer {name x y input_net} {
  global block db clock_buffer vdd vss
  set inst [odb::dbInst_create $block [$db findMaster $clock_buffer] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# A straight run of buffers about trunk_step apart, ending at (x, y)
proc trunk_run {name from_x from_y x y input_net} {
  global trunk_step
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
  set net $input_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set net [trunk_buffer ${name}_$stage \
      [expr {$from_x + ($x - $from_x) * $fraction}] [expr {$from_y + ($y - $from_y) * $fraction}] $net]
  }
  return $net
}

set clock_net  [[$block findBTerm clk] getNet]
set clock_sinks [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $clock_sinks {
  $iterm disconnect
}

set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set centre_x   [expr {$die_width / 2}]
set spine_y    [expr {[ord::dbu_to_microns [$die yMax]] / 2}]
lassign [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] pin_box
set pin_x      [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

set columns    4
set column_width [expr {$die_width / $columns}]
set spine_net  [trunk_run clock_trunk_channel $pin_x 0.0 $centre_x $spine_y $clock_net]
set tap_nets   {}
foreach side {west east} sign {-1 1} {
  set half_x [expr {$centre_x + $sign * $column_width}]
  set half_net [trunk_run clock_trunk_$side $centre_x $spine_y $half_x $spine_y $spine_net]
  foreach part {0 1} {
    set column [expr {$side eq "west" ? $part : 2 + $part}]
    set tap_x  [expr {($column + 0.5) * $column_width}]
    lappend tap_nets [trunk_run clock_tap_$column $half_x $spine_y $tap_x $spine_y $half_net]
  }
}

# The partitions of a column get a buffer of their own in the middle of the
# spine, fed from the trunk one stage above the tap, so that they are clocked
# ahead of the tap's registers by about their own latency. The tree builder,
# given the partitions on a tap, clocked them up to 220 ps after the mean of
# the registers, which only delay buffers on every register tree could mend.
set partition_feeds {}
foreach net $tap_nets column {0 1 2 3} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set above [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set tap_x [expr {($column + 0.5) * $column_width}]
  lappend partition_feeds [trunk_buffer clock_partition_$column $tap_x $spine_y $above]
}

# Sinks go to their column, the fence's registers aside
set counts {0 0}
foreach iterm $clock_sinks {
  lassign [$iterm getAvgXY] found x y
  set column [expr {min($columns - 1, max(0, int([ord::dbu_to_microns $x] / $column_width)))}]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm connect [lindex $partition_feeds $column]
    lset counts 0 [expr {[lindex $counts 0] + 1}]
  } else {
    $iterm connect [lindex $tap_nets $column]
    lset counts 1 [expr {[lindex $counts 1] + 1}]
  }
}
puts "Clock trunk: [lindex $counts 0] partitions and [lindex $counts 1] sinks on $columns columns"

# The tree builder takes the taps and every gated clock as roots of their
# own, and puts each tap's clock gates on a branch timed early by the gates'
# own trees.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none \
  -clk_nets [join $tree_nets " "] \
  {*}$insertion

# ------------------------------------------------------------------------------
# Query fence branch
# ------------------------------------------------------------------------------

proc clock_input {inst} {
  set found NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL"} {
      if {$found eq "NULL" || [$net getSigType] eq "CLOCK"} {
        set found $iterm
      }
    }
  }
  return $found
}

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return NULL
}


# The registers' mean arrival takes a pass over every register, so it is
# kept until the tree changes.
set mean_cache {}
proc register_mean {corner} {
  global mean_cache
  if {![dict exists $mean_cache $corner]} {
    dict set mean_cache $corner [mean_clock_arrival clk $corner]
  }
  return [dict get $mean_cache $corner]
}

proc forget_mean {} {
  global mean_cache
  set mean_cache {}
}

# The branch leaves the trunk in the middle of the spine and runs up the
# centre channel in BUFx12 stages about 80 um apart, to a leaf buffer in the
# fence.
proc fence_offset {corner} {
  global fence_clock_pins
  set mean [register_mean $corner]
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $fence_clock_pins {
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $arrival clk $corner]]}]
  }
  return [expr {$total / [llength $fence_clock_pins] - $mean}]
}

if {[llength $fence_clock_pins]} {
  set trunk_net $spine_net
  set root [[clock_driver [lindex [$spine_net getITerms] 0]] getInst]

  set fence  [lindex [[$group getRegion] getBoundaries] 0]
  set x      [expr {([$fence xMin] + [$fence xMax]) / 2}]
  set y      [expr {([$fence yMin] + [$fence yMax]) / 2}]
  set branch [odb::dbNet_create $block query_port_clk]
  $branch setSigType CLOCK
  foreach pin $fence_clock_pins {
    $pin connect $branch
  }
  set leaf [odb::dbInst_create $block [$db findMaster $clock_buffer] query_port_clk_leaf]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  $group addInst $leaf
  [$leaf findITerm Y] connect $branch
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm VDD] connect [$block findNet VDD]
  [$leaf findITerm VSS] connect [$block findNet VSS]

  lassign [$root getLocation] root_x root_y
  set step [ord::microns_to_dbu 80.0]
  set stages [expr {int(abs($y - $root_y) / $step)}]
  set head $leaf
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set stage_y [expr {$y + ($root_y > $y ? 1 : -1) * $stage * $step}]
    insert_buffer -buffer_cell $clock_buffer -load_pins [sta::find_pin [$head getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $stage_y]] \
      -buffer_name query_port_clk_stage -net_name query_port_clk_stage_net
    set head [[clock_driver [$head findITerm A]] getInst]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  forget_mean
  puts [format "Query fence branch: %d stages, offset %.1f ps" $stages [fence_offset slow]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port delays now count from the registers' mean arrival
set ::clock_tree_built 1
read_top_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Partition clock offsets
# ------------------------------------------------------------------------------

# Offset of a partition: its clock pin's arrival plus its own latency, less
# the mean arrival at the top's registers, in ps. Zero lines up the registers
# at both ends of every crossbar hop.
proc clock_offset {name corner} {
  global bank_latency
  set mean [register_mean $corner]
  sta::worst_slack_cmd max
  set pin [get_pins $name/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set pin_ps [sta::time_sta_ui [dict get $arrival clk $corner]]
  return [expr {$pin_ps + [dict get $bank_latency $corner] - $mean}]
}

proc report_offsets {title} {
  global partitions top_corners
  puts "$title"
  puts [format "  %-10s %10s %10s" partition {*}[lmap corner $top_corners {string cat $corner ", ps"}]]
  foreach name $partitions {
    puts [format "  %-10s %10.1f %10.1f" $name {*}[lmap corner $top_corners {clock_offset $name $corner}]]
  }
}

forget_mean
foreach corner $top_corners {
  puts [format "Mean register arrival, %s: %.1f ps" $corner [register_mean $corner]]
}
report_offsets "Partition clock offsets after the tree"

# Offsets are closed with plain buffers, one at a time, to within half a
# buffer at the slow corner. A partition that comes late needs a longer
# register tree: buffers go in at its root, where it leaves the partitions'
# tree, until no partition is late. A partition that comes early then gets
# buffers in front of its clock pin, just off the pin on the spine side.
set delay_cell BUFx2_ASAP7_75t_L
set tolerance  12.0

proc clock_path {iterm} {
  set nets {}
  while {$iterm ne "NULL"} {
    lappend nets [$iterm getNet]
    set driver [clock_driver $iterm]
    if {$driver eq "NULL"} {
      break
    }
    set iterm [clock_input [$driver getInst]]
  }
  return $nets
}

proc latest_offset {} {
  global partitions
  return [tcl::mathfunc::max {*}[lmap name $partitions {clock_offset $name slow}]]
}

# The register tree's roots are the pins that leave the partitions' clock
# paths below the column taps for anything but a partition. Each gets the
# same buffers, so the whole register tree moves as one. The trunk's own
# stages are no roots: taken as one, the clock pin's net got five delay
# buffers in front of the trunk in release 1.0.
set partition_nets {}
foreach name $partitions {
  foreach net [clock_path [[$block findInst $name] findITerm clk]] {
    if {[string match clock_trunk_* [$net getName]]} {
      continue
    }
    if {[lsearch -exact $partition_nets $net] < 0} {
      lappend partition_nets $net
    }
  }
}
set register_roots {}
foreach net $partition_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]
        || [string match query_port_clk* [$inst getName]]
        || [string match clock_trunk_* [$inst getName]]} {
      continue
    }
    set on_path 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [lsearch -exact $partition_nets [$output getNet]] >= 0} {
        set on_path 1
      }
    }
    if {!$on_path} {
      lappend register_roots $iterm
    }
  }
}
puts "Register tree roots: [llength $register_roots]"

set latest [latest_offset]
if {!$placed_view && $latest > $tolerance} {
  set added 0
  while {$latest > $tolerance && $added < 20} {
    foreach iterm $register_roots {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $delay_cell \
        -load_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name register_clk_delay -net_name register_clk_delay_net
    }
    estimate_parasitics -placement
    forget_mean
    set next [latest_offset]
    incr added
    if {$next >= $latest} {
      break
    }
    set latest $next
  }
  puts [format "Register tree: %d delay buffers at each root, latest partition %.1f ps" \
    $added $latest]
}

set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach name [expr {$placed_view ? {} : $partitions}] {
  set iterm [[$block findInst $name] findITerm clk]
  set added 0
  set offset [clock_offset $name slow]
  while {$offset < -$tolerance && $added < 20} {
    lassign [$iterm getAvgXY] found x y
    set step [ord::microns_to_dbu 3.0]
    set y [expr {$y > $die_middle ? $y - $step : $y + $step}]
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/clk] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay_net
    estimate_parasitics -placement
    set next [clock_offset $name slow]
    incr added
    if {$next <= $offset} {
      break
    }
    set offset $next
  }
  if {$added} {
    puts [format "%s: %d delay buffers, offset %.1f ps" $name $added $offset]
  }
}
report_offsets "Partition clock offsets after delay buffers"

# The fence's branch is brought up to the registers' mean the same way, with
# buffers ahead of its leaf.
if {[llength $fence_clock_pins]} {
  set added 0
  set offset [fence_offset slow]
  while {$offset < -$tolerance && $added < 30} {
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [sta::find_pin [$leaf getName]/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name query_port_clk_delay -net_name query_port_clk_delay_net
    $group addInst [[clock_driver [$leaf findITerm A]] getInst]
    estimate_parasitics -placement
    set next [fence_offset slow]
    incr added
    if {$next <= $offset} {
      break
    }
    set offset $next
  }
  puts [format "Query fence: %d delay buffers, offset slow %.1f ps, fast %.1f ps" \
    $added $offset [fence_offset fast]]
}

# ------------------------------------------------------------------------------
# Stray registers
# ------------------------------------------------------------------------------

# The tree builder's clustering left a few crossbar registers 90 to 113 um
# from their leaf buffer. One was clocked over 100 um of M2, with 95 ps of
# clock slew and 33 ps of hold miss at the fast corner. A flop more than
# 60 um from its leaf buffer moves to the nearest leaf net under the same
# clock source, whose arrival the tree has balanced.
proc register_leaf {iterm} {
  set inst [$iterm getInst]
  set net  [$iterm getNet]
  if {[$inst getGroup] ne "NULL" || $net eq "NULL"
      || ![string match *DF* [[$inst getMaster] getName]]} {
    return NULL
  }
  set driver [clock_driver $iterm]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return $driver
}

set leaf_places {}
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm  [sta::sta_to_db_pin $clock_pin]
  set driver [register_leaf $iterm]
  if {$driver ne "NULL" && ![dict exists $leaf_places [$iterm getNet]]} {
    dict set leaf_places [$iterm getNet] \
      [list {*}[[$driver getInst] getLocation] [clock_source [$iterm getNet]]]
  }
}

set stray_reach [ord::microns_to_dbu 60.0]
set strays 0
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm  [sta::sta_to_db_pin $clock_pin]
  set driver [register_leaf $iterm]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) <= $stray_reach} {
    continue
  }
  set source [clock_source [$iterm getNet]]
  set best NULL
  set best_distance $stray_reach
  dict for {net place} $leaf_places {
    lassign $place leaf_x leaf_y leaf_source
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$leaf_source eq $source && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne "NULL"} {
    puts [format "Stray register %s: %.1f um from its leaf buffer, moved to %s at %.1f um" \
      [[$iterm getInst] getName] \
      [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] \
      [$best getName] [ord::dbu_to_microns $best_distance]]
    $iterm disconnect
    $iterm connect $best
    incr strays
  }
}
if {$strays} {
  estimate_parasitics -placement
  forget_mean
}
puts "Stray registers moved: $strays"

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Sign-off holds the registers on port paths close to the mean arrival at
# every corner.
set port_registers [port_registers]

# A port register more than 25 ps late at either corner moves to the leaf
# net within 80 um, under the same clock source, whose registers lie closest
# to the mean. One more than 25 ps early gets buffers on its clock pin.
# Moving a register up to its leaf buffer's input, as the first run did, put
# it on an unbuffered trunk net, with 252 ps of clock slew. The fence's
# registers have their branch already.
set window 25.0
proc register_offset {pin} {
  global top_corners
  sta::worst_slack_cmd max
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [lmap corner $top_corners {
    expr {[sta::time_sta_ui [dict get $arrival clk $corner]] - [register_mean $corner]}
  }]
}

proc furthest {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

set leaves {}
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set net   [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getInst] getGroup] ne "NULL"
      || $net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  dict set leaves $net [list [furthest [register_offset $clock_pin]] [clock_source $net]]
}

# Every port register's offset is read before any register moves or gets a
# buffer: a move changes the clock network, and reading an offset after it
# costs a timing update of the whole design, which made one update per
# register take more than an hour. A move or a buffer on one register's
# clock pin leaves the others' arrivals within a fraction of a picosecond.
set port_offsets {}
foreach clock_pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst  [$iterm getInst]
  if {![dict exists $port_registers [$inst getName]] || [$inst getGroup] ne "NULL"} {
    continue
  }
  dict set port_offsets $clock_pin [register_offset $clock_pin]
}

set reach [ord::microns_to_dbu 80.0]
set moved 0
dict for {clock_pin offsets} $port_offsets {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set inst  [$iterm getInst]
  if {[tcl::mathfunc::max {*}$offsets] <= $window} {
    continue
  }
  set source [clock_source [$iterm getNet]]
  lassign [$inst getLocation] x y
  set best NULL
  set best_offset [expr {[furthest $offsets] - 5.0}]
  dict for {net entry} $leaves {
    lassign $entry offset net_source
    if {$net_source ne $source || $offset >= $best_offset} {
      continue
    }
    set driver [clock_driver [lindex [$net getITerms] 0]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) < $reach} {
      set best $net
      set best_offset $offset
    }
  }
  if {$best ne "NULL"} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
if {$moved} {
  estimate_parasitics -placement
}

# Early registers get their delay buffers in rounds of one buffer each, with
# one timing update a round, at most six rounds. Registers that moved are
# read again first.
set early {}
dict for {clock_pin offsets} $port_offsets {
  if {$moved} {
    set offsets [register_offset $clock_pin]
  }
  if {[tcl::mathfunc::min {*}$offsets] < -$window} {
    lappend early $clock_pin
  }
}
set delayed 0
set rounds 0
while {[llength $early] && $rounds < 6} {
  foreach clock_pin $early {
    lassign [[[sta::sta_to_db_pin $clock_pin] getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_clk_delay -net_name port_clk_delay_net
    incr delayed
  }
  estimate_parasitics -placement
  incr rounds
  puts "Port register delay round $rounds: [llength $early] buffers"
  set early [lmap clock_pin $early {
    expr {[tcl::mathfunc::min {*}[register_offset $clock_pin]] < -$window ? $clock_pin : [continue]}
  }]
}
puts "Port registers: [dict size $port_registers], $moved moved, $delayed delay buffers in $rounds rounds"

# ------------------------------------------------------------------------------
# Scan order
# ------------------------------------------------------------------------------

# The chains stitched at placement cross the columns' trees, so they are
# restitched along the built tree (Specification, section 8).
estimate_parasitics -placement
save_stage 8_0_tree
set heads {}
set tails {}
for {set chain 32} {$chain < 36} {incr chain} {
  lappend heads [scan_order_head $block "scan_in\[$chain\]"]
  lappend tails [scan_order_tail $block "scan_out\[$chain\]"]
}
scan_order_restitch $block $heads $tails $build/reports/8_scan_order.rpt
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# SLVT enters here, for logic only: flops, clock gates and clock buffers stay
# LVT.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *SEQ_SLVT*/*}]
set_dont_use [get_lib_cells {BUFx*_ASAP7_75t_SL}]

repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 0
join_query_region

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
forget_mean
report_offsets "Partition clock offsets after repair"

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}

set report $build/reports/8_cts.rpt
set stream [open $report w]
puts $stream [format "%-32s %10d" "cells, own" $cells]
puts $stream [format "%-32s %10d" "SLVT cells" $slvt]
puts $stream [format "%-32s %10.1f" "SLVT share, %" [expr {100.0 * $slvt / $cells}]]
foreach corner $top_corners {
  puts $stream [format "%-32s %10.1f" "mean register arrival $corner, ps" [register_mean $corner]]
  puts $stream [format "%-32s %10.1f" "partition latency $corner, ps" [dict get $bank_latency $corner]]
}
foreach corner $top_corners {
  puts $stream [format "%-32s %10.1f" "worst setup $corner, ps" [worst_slack -corner $corner -max]]
  puts $stream [format "%-32s %10.1f" "worst hold $corner, ps"  [worst_slack -corner $corner -min]]
}
puts $stream "partition        offset slow   offset fast"
foreach name $partitions {
  puts $stream [format "%-16s %12.1f %13.1f" $name [clock_offset $name slow] [clock_offset $name fast]]
}

# Registers on port paths against the mean arrival, which sign-off holds to
# 30 ps at every corner
foreach corner $top_corners {
  set mean [mean_clock_arrival clk $corner]
  set worst 0.0
  set worst_name ""
  foreach clock_pin [sta::all_registers -clock_pins] {
    set name [[sta::sta_to_db_inst [$clock_pin instance]] getName]
    if {![dict exists $port_registers $name]} {
      continue
    }
    set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $arrival clk $corner]} {
      continue
    }
    set off [expr {[sta::time_sta_ui [dict get $arrival clk $corner]] - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_name $name
    }
  }
  puts $stream [format "%-32s %10.1f  %s" "port register skew $corner, ps" $worst $worst_name]
}
puts $stream [format "%-32s %10d" "port registers" [dict size $port_registers]]
close $stream

report_clock_skew                                > $build/reports/8_cts_skew.rpt
report_clock_latency -include_internal_latency   >> $build/reports/8_cts_skew.rpt
set paths {-format full -fields {fanout cap slew} -digits 1}
report_checks -path_delay max {*}$paths -scenes slow -group_path_count 20 > $build/reports/8_cts_setup.rpt
report_checks -path_delay min {*}$paths -scenes fast -group_path_count 20 > $build/reports/8_cts_hold.rpt
report_checks -path_delay max {*}$paths -scenes slow -from [get_ports query_*] > $build/reports/8_cts_query.rpt
report_checks -path_delay max {*}$paths -scenes slow -to [get_ports query_*]  >> $build/reports/8_cts_query.rpt
