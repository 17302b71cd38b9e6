# ==============================================================================
# pin_order.tcl    Pin edge, layer, position and order of a level
# ==============================================================================

read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# ------------------------------------------------------------------------------
# Pin boxes
# ------------------------------------------------------------------------------

# A box lies on an edge when it touches the die boundary there. The top's
# M9 supply pins run from the south edge to the north one and count as
# across, and the partition's M6 supply pins touch no edge at all.
proc edge_of {box die} {
  set south [expr {[$box yMin] <= [$die yMin]}]
  set north [expr {[$box yMax] >= [$die yMax]}]
  set west  [expr {[$box xMin] <= [$die xMin]}]
  set east  [expr {[$box xMax] >= [$die xMax]}]
  if {($south && $north) || ($west && $east)} { return across }
  if {$south} { return south }
  if {$north} { return north }
  if {$west}  { return west }
  if {$east}  { return east }
  return inside
}

set rows     {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      set placed 1
      set edge [edge_of $box $die]
      set upright [expr {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]}]
      if {$edge in {south north} || ($edge in {across inside} && $upright)} {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } else {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
      lappend rows [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        $edge $position [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}

if {[llength $unplaced]} {
  puts "ERROR: [llength $unplaced] terminals without a placed pin: [join [lsort -dictionary $unplaced] { }]"
  exit 1
}

# ------------------------------------------------------------------------------
# Order along each edge
# ------------------------------------------------------------------------------

# South and north run west to east, west and east run south to north
set ordered {}
set counts  {}
foreach edge {south east north west across inside} {
  set on_edge [lsearch -all -inline -index 3 -exact $rows $edge]
  set on_edge [lsort -dictionary -index 0 $on_edge]
  set on_edge [lsort -real -index 4 $on_edge]
  set order 0
  foreach row $on_edge {
    incr order
    lappend ordered [linsert $row 4 [expr {$edge in {across inside} ? "-" : $order}]]
  }
  dict set counts $edge [llength $on_edge]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc microns {value} {
  global scale
  return [format %.4f [expr {$value / $scale}]]
}

set stream [open $::env(PIN_ORDER_OUT) w]
puts $stream "# [$block getName] pins from [file tail $::env(PIN_ORDER_DB)], microns"
puts $stream [format "# die %s %s %s %s" [microns [$die xMin]] [microns [$die yMin]] \
  [microns [$die xMax]] [microns [$die yMax]]]
puts $stream "# order runs west to east on south and north, south to north on west and east,"
puts $stream "# and supply pins across the block or inside it have none"
puts $stream "pin,direction,type,edge,order,layer,position,x_min,y_min,x_max,y_max"
foreach row $ordered {
  lassign $row name direction type edge order position layer x_min y_min x_max y_max
  if {$edge in {across inside}} {
    set position -
  } else {
    set position [microns $position]
  }
  puts $stream [join [list $name $direction $type $edge $order $layer $position \
    [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max]] ,]
}
close $stream

puts [format "Pin order of %s: %d terminals, %d boxes (south %d, east %d, north %d, west %d, across %d, inside %d)" \
  [$block getName] [llength [$block getBTerms]] [llength $ordered] \
  [dict get $counts south] [dict get $counts east] [dict get $counts north] \
  [dict get $counts west] [dict get $counts across] [dict get $counts inside]]
