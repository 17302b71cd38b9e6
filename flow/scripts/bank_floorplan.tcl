# ==============================================================================
# bank_floorplan.tcl    Bank outline, macros, taps and pins
# ==============================================================================

source flow/scripts/bank_load.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $bank_dir/1_synth.v
link_design pge_bank

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die on the site grid (0.054 x 0.270), core inset by 20 sites and 4 rows.
# The width is set by the macro row. The height is sized from the first
# global route with the chains ordered along the clock tree (6,495 um2 of
# cells), which with taps and 6,320 um2 of SRAM fills 54% of the core.
set die_width   160.056
set die_height  153.630
set core_margin 1.080

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# West to east: points 0 (MY), column, points 1 (R0), points 2 (MY), column,
# points 3 (R0), column, bucket (R0). Pins face across each column.
set macro_width  16.720
set macro_slots {
  points_0 MY 0
  points_1 R0 1
  points_2 MY 1
  points_3 R0 2
  bucket   R0 3
}
set column_width [expr {($core_right - $core_left - 5 * $macro_width) / 3}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {u_(points_[0-3]|bucket)/} [$inst getName] -> role]} {
    set macros($role) $inst
  }
}
if {[array size macros] != 5} {
  error "expected five SRAMs (u_points_0 to 3, u_bucket), found [array names macros]"
}

set slot 0
foreach {role orient columns} $macro_slots {
  set inst  $macros($role)
  set x     [expr {$core_left + $slot * $macro_width + $columns * $column_width}]
  set x     [expr {round($x * 1000) / 1000.0}]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  # Top edge on the core's, bottom on the M4 pitch so that the pins meet tracks
  set y     [expr {floor(($core_top - $height) / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr slot
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

# Rows end 2 um from each macro, which is the keep-out around it
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# All on the south edge on M5, west to east in this order. The crossbar group
# fills the east half, which faces the die centre in every slot.
set west_groups {
  {load_valid load_data load_credit}
  {lane_query_valid lane_query_data lane_query_credit}
  {lane_row_valid lane_row_data lane_row_credit}
  {clk}
  {rst_n}
  {scan_en scan_in scan_out}
}
set east_groups {
  {lane_req_valid lane_req_data lane_req_credit}
  {lane_rsp_valid lane_rsp_data}
  {bank_req_valid bank_req_data}
  {bank_rsp_valid bank_rsp_data}
}

# Bits of a bus in ascending order, buses in the listed order
proc bank_pin_order {groups} {
  set names {}
  foreach group $groups {
    foreach base $group {
      set bits {}
      foreach port [get_ports -quiet $base] {
        set name [get_full_name $port]
        set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
        lappend bits [list $index $name]
      }
      if {![llength $bits]} { error "no port $base" }
      foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    }
  }
  return $names
}

# Spread evenly over a span, each pin on an M5 track
proc bank_place_pins {names span_left span_right} {
  set pitch [expr {($span_right - $span_left) / [llength $names]}]
  set x [expr {$span_left + $pitch / 2}]
  foreach name $names {
    set track [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $track 0.096] -pin_size {0.024 0.192}
    set x [expr {$x + $pitch}]
  }
}

set middle [expr {$die_width / 2}]
bank_place_pins [bank_pin_order $west_groups] 2.0 [expr {$middle - 1.0}]
bank_place_pins [bank_pin_order $east_groups] [expr {$middle + 1.0}] [expr {$die_width - 2.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] is not placed"
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open $bank_dir/reports/floorplan.txt w]
puts $report "die    $die_width x $die_height um"
puts $report "core   [format %.3f [expr {$core_right - $core_left}]] x [format %.3f [expr {$core_top - $core_bottom}]] um"
puts $report "column [format %.3f $column_width] um"
foreach {role orient columns} $macro_slots {
  set box [$macros($role) getBBox]
  puts $report [format "%-9s %-3s %8.3f %8.3f %8.3f %8.3f" $role [$macros($role) getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report

write_db $bank_dir/2_1_floorplan.odb
