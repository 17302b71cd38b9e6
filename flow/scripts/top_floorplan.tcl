# ==============================================================================
# top_floorplan.tcl    Die, partition slots, rows, taps and ports
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_top_lefs
read_verilog $::env(TOP_NETLIST)
link_design pge_top
read_top_constraints

# Synthesis buffers are redone by repair
remove_buffers

# ------------------------------------------------------------------------------
# Die from the partition outline
# ------------------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set bank_master [$db findMaster pge_bank]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set channel     10.0
set spine       100.0
set pitch_x     [expr {$bank_width + $channel}]

# Round the die up to whole sites and rows, so that the core fills it. Two
# M5 pitches more in width leave room for place_macro, which moves mirrored
# partitions onto the M5 tracks of their pins.
set site_width  0.054
set row_height  0.270
set die_width   [expr {ceil((4 * $bank_width + 3 * $channel + 0.096) / $site_width) * $site_width}]
set die_height  [expr {ceil((2 * $bank_height + $spine) / $row_height - 1e-6) * $row_height}]
set spine_low   $bank_height
set spine_high  [expr {$bank_height + $spine}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# Banks 0 to 3 face the spine from the north, 4 to 7 from the south, and the
# east pair of each row is mirrored so that every crossbar pin group faces the
# centre.
set orients {R0 R0 MY MY MX MX R180 R180}
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pge_bank"} {
    continue
  }
  if {![regexp {u_bank_([0-7])$} [$inst getName] -> index]} {
    error "unexpected partition instance [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [expr {$column * $pitch_x}]
  set y [expr {$index < 4 ? $spine_high : 0.0}]
  place_macro -macro_name [$inst getName] -location "$x $y" \
    -orientation [lindex $orients $index]
  $inst setPlacementStatus FIRM
  incr banks
}
if {$banks != 8} {
  error "found $banks partitions, expected 8"
}

# The partition's abstract leaves a strip of 0.6 um free along its macro
# edge, which lies on the die's edge in every slot. The router ran scan and
# port nets along such strips on M2, 160 um and more below the partitions,
# and their slew reached 0.68 ns once extracted. The strips are obstructed,
# together with any sliver that the rows' rounding leaves at the die's edge,
# so that these nets go up the channels to the spine. Each obstruction stops
# 1.08 um short of the partition's sides, since a port pin in the channel
# beside it broke M4 spacing against its corner.
set die   [$block getDieArea]
set strip [ord::microns_to_dbu 1.0]
set inset [ord::microns_to_dbu 1.08]
set tech  [$db getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pge_bank"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$die yMin] < $strip} {
    set strip_low  [$die yMin]
    set strip_high [expr {[$box yMin] + $strip}]
  } elseif {[$die yMax] - [$box yMax] < $strip} {
    set strip_low  [expr {[$box yMax] - $strip}]
    set strip_high [$die yMax]
  } else {
    continue
  }
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] $strip_low [expr {[$box xMax] - $inset}] $strip_high
  }
}

# ------------------------------------------------------------------------------
# Rows, taps and blockages
# ------------------------------------------------------------------------------

set halo 2.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# ------------------------------------------------------------------------------
# Query port region
# ------------------------------------------------------------------------------

# The query pins sit on the north edge at the centre channel, 100 um and more
# from the spine. Their pin registers are fenced in at the top of that channel
# so that the 320 ps left to the engine hold from pin to register. The ready
# register stays outside, because rst_n clears it within the cycle and the
# placement stage moves it down the channel towards the reset pin. The fence
# is sized for a quarter of the rows inside the channel, which leaves room
# for the scan swap, port buffers and hold repair.
set centre_low  [expr {2 * $pitch_x - $channel}]
set centre_high [expr {2 * $pitch_x}]
set query_cells {}
set query_area 0.0
foreach inst [$block getInsts] {
  if {[string match query_pin_* [$inst getName]]} {
    lappend query_cells $inst
    set master [$inst getMaster]
    set query_area [expr {$query_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set region_top $die_height
if {[llength $query_cells]} {
  set usable [expr {$channel - 2 * $halo}]
  set rows [expr {max(20, int(ceil($query_area / (0.25 * $usable * $row_height))))}]
  set region_low [expr {$die_height - $rows * $row_height}]

  # The fence covers the channel's rows only. Reaching to the channel's edges,
  # it would touch the partitions, which the global placer then counts as
  # fixed area inside it.
  set fence_low  [ord::microns_to_dbu $centre_high]
  set fence_high [ord::microns_to_dbu $centre_low]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= [ord::microns_to_dbu $centre_low] && [$box xMax] <= [ord::microns_to_dbu $centre_high]
        && [$box yMin] >= [ord::microns_to_dbu $region_low]} {
      set fence_low  [expr {min($fence_low, [$box xMin])}]
      set fence_high [expr {max($fence_high, [$box xMax])}]
    }
  }
  set region [odb::dbRegion_create $block query_port]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    $fence_low [ord::microns_to_dbu $region_low] \
    $fence_high [ord::microns_to_dbu $die_height]
  set group [odb::dbGroup_create $region query_port]
  foreach inst $query_cells {
    $group addInst $inst
  }
  join_query_region
  set region_top $region_low
  puts [format "Query region: %d registers, %.1f um2, %.2f um high" \
    [llength $query_cells] $query_area [expr {$die_height - $region_low}]]
} else {
  puts "Query region: no query pin registers, none made"
}

# The channels carry wires and repeaters only. Soft blockages keep the
# global placer's logic out of them while repair may still buffer there.
foreach column {1 2 3} {
  set x_low  [expr {$column * $pitch_x - $channel}]
  set x_high [expr {$column * $pitch_x}]
  set y_top  [expr {$column == 2 ? $region_top : $die_height}]
  foreach {y_low y_high} [list 0.0 $spine_low $spine_high $y_top] {
    set box [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $x_low] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu $x_high] [ord::microns_to_dbu $y_high]]
    $box setSoft
  }
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [get_ports {ingest_*}]
set_io_pin_constraint -region right:$spine_low-$spine_high \
  -pin_names [get_ports {group_*}]
set_io_pin_constraint -region top:$centre_low-$centre_high \
  -pin_names [get_ports {query_*}]
# Each partition's chains leave at the die edge in the side channel next to
# it, the north edge for the north row and the south edge for the south row,
# so that they run down that channel to the spine instead of about 450 um from
# the south centre. Ports on M7 across the partition were tried first, but
# global routing has no M7 over the partitions and overflowed on all 64 nets.
set chain_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pge_bank"} {
    continue
  }
  set ports {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[[0-3]\]$} $name] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set bterms [[$iterm getNet] getBTerms]
    if {[llength $bterms] != 1} {
      error "[$inst getName]/$name does not reach a top port"
    }
    lappend ports [[lindex $bterms 0] getName]
  }
  if {[llength $ports] != 8} {
    error "[$inst getName]: [llength $ports] scan pins reach top ports, expected 8"
  }
  set box    [$inst getBBox]
  set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set side   [expr {$middle < $die_width / 2 ? 1 : 3}]
  set edge   [expr {[ord::dbu_to_microns [$box yMin]] > $die_height / 2 ? "top" : "bottom"}]
  dict lappend chain_groups "$side $edge" {*}$ports
  lappend chain_pins {*}$ports
}
dict for {key ports} $chain_groups {
  lassign $key column edge
  set_io_pin_constraint -region $edge:[expr {$column * $pitch_x - $channel}]-[expr {$column * $pitch_x}] \
    -pin_names [get_ports $ports]
}

# The top's own chains, the scan enable, clock and reset stay south of the
# centre channel
set south_pins [get_ports {clk rst_n}]
foreach port [get_ports scan_*] {
  if {[lsearch -exact $chain_pins [get_full_name $port]] < 0} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -region bottom:$centre_low-$centre_high -pin_names $south_pins
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096

save_stage 2_floorplan
