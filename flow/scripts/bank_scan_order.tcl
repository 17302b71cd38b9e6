# ==============================================================================
# bank_scan_order.tcl    Scan chains reordered along the clock tree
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
# Restitch
# ------------------------------------------------------------------------------

proc scan_order_restitch {block chains report_file} {
  set dbu [$block getDbUnitsPerMicron]

  # Chains as stitched, for the report
  set before_length 0
  set before_flops {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set count 0
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      }
      if {$next eq ""} break
      lappend before_flops [$next getName]
      incr count
      set net [[$next findITerm QN] getNet]
    }
    lappend before_counts $count
  }

  # Walk from the clock port, starting at the first scan input's pin. The
  # arrivals are read from timing updated here.
  worst_slack -max
  set clock_net [[$block findBTerm clk] getNet]
  lassign [[[$block findInst scan_in_buffer_0] findITerm Y] getAvgXY] found x y
  set order [scan_order_walk $clock_net $x $y 0]
  set total [llength $order]
  if {$total != [llength $before_flops]} {
    error "tree walk found $total scan flops, the chains hold [llength $before_flops]"
  }
  if {$total > $chains * 2500} { error "$total flops exceed $chains chains of 2,500" }

  # Equal pieces, each given to the scan ports nearest its middle in x
  set pieces {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set piece [lrange $order [expr {$chain * $total / $chains}] \
                             [expr {($chain + 1) * $total / $chains - 1}]]
    set sum 0
    foreach flop $piece { incr sum [lindex $flop 1] }
    lappend pieces [list [expr {$sum / [llength $piece]}] $piece]
  }
  set ports {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [[[$block findInst scan_in_buffer_$chain] findITerm Y] getAvgXY] found port_x port_y
    lappend ports [list $port_x $chain]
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
    set input_buffer [$block findInst scan_in_buffer_$chain]
    set output_buffer [$block findInst scan_out_buffer_$chain]
    set previous [[$input_buffer findITerm Y] getNet]
    lassign [[$input_buffer findITerm Y] getAvgXY] found last_x last_y
    set chain_length 0
    foreach flop $flops {
      lassign $flop name flop_x flop_y
      set inst [$block findInst $name]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set hop [expr {abs($flop_x - $last_x) + abs($flop_y - $last_y)}]
      incr chain_length $hop
      set longest [expr {max($longest, $hop)}]
      lassign [list $flop_x $flop_y] last_x last_y
    }
    set output [$output_buffer findITerm A]
    $output disconnect
    $output connect $previous
    lassign [$output getAvgXY] found out_x out_y
    incr chain_length [expr {abs($out_x - $last_x) + abs($out_y - $last_y)}]
    incr length $chain_length
    incr hops [expr {[llength $flops] + 1}]
    puts $report [format "chain %d  %5d flops  %8.1f um  %s ... %s" $chain [llength $flops] \
      [expr {double($chain_length) / $dbu}] [lindex $flops 0 0] [lindex $flops end 0]]
  }
  puts $report [format "chains before          %s flops" [join $before_counts " "]]
  puts $report [format "scan wire, Manhattan   %8.1f um over %d hops" [expr {double($length) / $dbu}] $hops]
  puts $report [format "longest hop            %8.1f um" [expr {double($longest) / $dbu}]]
  close $report

  # Nets that lost their last scan load are kept, since each is a flop's QN
  return $total
}
