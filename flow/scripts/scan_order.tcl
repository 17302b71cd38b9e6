# ==============================================================================
# scan_order.tcl    Scan chains reordered along the clock tree
# ==============================================================================

# The chains stitched at placement run in strips that cross leaf nets and
# clock gate groups, so a hop's flops can lie far apart in the tree and the
# derates charge the clock path that they don't share. Once the tree exists,
# the flops are restitched in the order of a depth-first walk of it. Flops of
# one leaf net stay together, and the branches below a net are taken from the
# latest arrival to the earliest, so that a hop between branches launches
# from the later one.

# ------------------------------------------------------------------------------
# Tree walk
# ------------------------------------------------------------------------------

# Rising arrival at the fast corner, where shift hold binds
proc scan_order_arrival {inst pin} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk fast]} { error "no clock arrival at [$inst getName]/$pin" }
  return [sta::time_sta_ui [dict get $arrivals clk fast]]
}

# Flops of one net in a nearest-neighbour walk from the point given
proc scan_order_leaf {flops x y} {
  set order {}
  while {[llength $flops]} {
    set best 0
    set best_distance ""
    set index 0
    foreach flop $flops {
      lassign $flop name flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $flops $best] name x y
    lappend order [lindex $flops $best]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# {name x y} of every flop below the net, in walk order, starting near x y
proc scan_order_walk {net x y depth} {
  if {$depth > 32} { error "clock tree deeper than 32 stages at [$net getName]" }
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master]} {
      if {$pin ne "CLK"} { error "[$inst getName]/$pin is on clock net [$net getName]" }
      lassign [$iterm getAvgXY] found flop_x flop_y
      lappend flops [list [$inst getName] $flop_x $flop_y]
    } elseif {[string match ICG* $master]} {
      lappend branches [list [scan_order_arrival $inst GCLK] [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend branches [list [scan_order_arrival $inst Y] $output]
      }
    }
  }

  # Later branches first, then the net's own flops, which are clocked earliest
  set order {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    set below [scan_order_walk [lindex $branch 1] $x $y [expr {$depth + 1}]]
    if {[llength $below]} {
      set order [concat $order $below]
      lassign [lindex $order end] name x y
    }
  }
  return [concat $order [scan_order_leaf $flops $x $y]]
}

# ------------------------------------------------------------------------------
# Hold classes
# ------------------------------------------------------------------------------

# Scan inputs whose launching flop, found back through buffers, sits on the
# same leaf net. Such a hop shares its whole clock path and holds about 14 ps
# at FF unbuffered, while a hop between leaves moves with the clock paths
# that it does not share, by up to 23 ps from global route to extraction.
proc scan_leaf_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    set launch ""
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {[string match SDFH* $master]} { set launch $driver; break }
      if {![regexp {^(BUF|HB)} $master]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$launch ne "" && [[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend pins [sta::find_pin "[$inst getName]/SI"]
    }
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Restitch
# ------------------------------------------------------------------------------

# The head of a chain is the net that reaches its first scan input, past the
# port's buffers, and the tail is the pin or port that its last flop drives
proc scan_order_head {block port_name} {
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { return [list $net $x $y] }
      if {[$iterm getIoType] eq "INPUT" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq ""} break
    set net [[$buffer findITerm Y] getNet]
    lassign [[$buffer findITerm Y] getAvgXY] found x y
  }
  error "$port_name reaches no scan input"
}

proc scan_order_tail {block port_name} {
  set tail [$block findBTerm $port_name]
  set net [$tail getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} { return $tail }
    if {![regexp {^(BUF|HB)} $master]} break
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  error "$port_name is driven by no scan flop"
}

# The scan flop that a net reaches, directly or through buffers that earlier
# repair put on it, and those buffers. A buffer can also feed functional
# loads, so every buffered branch is searched.
proc scan_order_next {net {depth 0}} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return [list $inst {}] }
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend branches $inst
    }
  }
  if {$depth >= 8} { return [list "" {}] }
  foreach buffer $branches {
    set output [[$buffer findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lassign [scan_order_next $output [expr {$depth + 1}]] flop buffers
    if {$flop ne ""} { return [list $flop [concat [list $buffer] $buffers]] }
  }
  return [list "" {}]
}

# Each chain starts on a head net (with the x and y of its driver) and ends
# on a tail, the output buffer's input pin or the scan output port
proc scan_order_restitch {block heads tails report_file} {
  set dbu [$block getDbUnitsPerMicron]
  set chains [llength $heads]

  # Chains as stitched. Buffers that earlier repair put between two flops
  # are taken out once the chain is restitched, since they then drive nothing.
  set before_counts {}
  set before_total 0
  set chain_buffers {}
  foreach head $heads {
    set net [lindex $head 0]
    set count 0
    while {1} {
      lassign [scan_order_next $net] next buffers
      if {$next eq ""} break
      incr count
      set chain_buffers [concat $chain_buffers $buffers]
      set net [[$next findITerm QN] getNet]
    }
    lappend before_counts $count
    incr before_total $count
  }

  # Walk from the clock port, starting at the first chain's head. The
  # arrivals are read from timing updated here.
  worst_slack -max
  set clock_net [[$block findBTerm clk] getNet]
  lassign [lindex $heads 0] net x y
  set order [scan_order_walk $clock_net $x $y 0]
  set total [llength $order]
  if {$total != $before_total} {
    error "tree walk found $total scan flops, the chains hold $before_total"
  }
  if {$total > $chains * 2500} { error "$total flops exceed $chains chains of 2,500" }

  # Equal pieces, each given to the chain whose head lies nearest its middle
  # in x, in the same west to east order
  set pieces {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set piece [lrange $order [expr {$chain * $total / $chains}] \
                             [expr {($chain + 1) * $total / $chains - 1}]]
    set sum 0
    foreach flop $piece { incr sum [lindex $flop 1] }
    lappend pieces [list [expr {$sum / [llength $piece]}] $piece]
  }
  set ports {}
  set chain 0
  foreach head $heads {
    lappend ports [list [lindex $head 1] $chain]
    incr chain
  }
  set ports [lsort -integer -index 0 $ports]
  set pieces [lsort -integer -index 0 $pieces]

  set report [open $report_file w]
  puts $report "scan chains restitched along the clock tree"
  set hops 0
  set length 0
  set longest 0
  foreach port $ports piece $pieces {
    set chain [lindex $port 1]
    set flops [lindex $piece 1]
    lassign [lindex $heads $chain] previous last_x last_y
    set chain_length 0
    foreach flop $flops {
      lassign $flop name flop_x flop_y
      set inst [$block findInst $name]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${name}_scan_QN]
        [$inst findITerm QN] connect $previous
      }
      set hop [expr {abs($flop_x - $last_x) + abs($flop_y - $last_y)}]
      incr chain_length $hop
      set longest [expr {max($longest, $hop)}]
      lassign [list $flop_x $flop_y] last_x last_y
    }

    set tail [lindex $tails $chain]
    if {[string match *dbBTerm* $tail]} {
      $tail disconnect
      $tail connect $previous
      set box [lindex [[lindex [$tail getBPins] 0] getBoxes] 0]
      set out_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set out_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      $tail disconnect
      $tail connect $previous
      lassign [$tail getAvgXY] found out_x out_y
    }
    incr chain_length [expr {abs($out_x - $last_x) + abs($out_y - $last_y)}]
    incr length $chain_length
    incr hops [expr {[llength $flops] + 1}]
    puts $report [format "chain %d  %5d flops  %8.1f um  %s ... %s" $chain [llength $flops] \
      [expr {double($chain_length) / $dbu}] [lindex $flops 0 0] [lindex $flops end 0]]
  }
  # Buffers left driving nothing go through the resizer, which keeps the
  # timing graph in step. Destroyed in the database alone, they stopped the
  # next repair_design with ORD-2018.
  set idle {}
  foreach buffer $chain_buffers {
    set output [[$buffer findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
    }
    if {$loads == 0} { lappend idle [$buffer getName] }
  }
  set removed [llength $idle]
  if {$removed} {
    estimate_parasitics -placement
    remove_buffers {*}$idle
  }

  puts $report [format "chains before          %s flops" [join $before_counts " "]]
  puts $report [format "buffers removed        %8d of %d between flops" $removed [llength $chain_buffers]]
  puts $report [format "scan wire, Manhattan   %8.1f um over %d hops" [expr {double($length) / $dbu}] $hops]
  puts $report [format "longest hop            %8.1f um" [expr {double($longest) / $dbu}]]
  close $report
  return $total
}
