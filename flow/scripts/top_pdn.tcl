# ==============================================================================
# top_pdn.tcl    Power grid of the top, M1 to M9
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_db $build/2_floorplan.odb
read_top_constraints

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails and the M5/M6 mesh serve the spine and channels. M7 crosses the
# partitions to their M6 pins, and M8 and M9 carry power alone, with the bump
# straps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.6   -pitch 12.5 -offset 3.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen's default V6 and V8 arrays break the deck's cut spacing, so both
# connections take an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# The core's M7 straps drop onto each partition's M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells pge_bank \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# ------------------------------------------------------------------------------
# Edge rails
# ------------------------------------------------------------------------------

# pdngen leaves the rails that lie on the die's edge in the channels without
# vias, because the vias would reach past the die. Each such rail takes a copy
# of the via stack of the next rail of its net, two rows inside. This is done
# here, ahead of routing, so that pins are cleared of the copies and the
# router sees them.
set block [ord::get_db_block]
set die   [$block getDieArea]
set pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set joined 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rails {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias [list $swire $box]
      } elseif {[[$box getTechLayer] getName] eq "M2"
                && ([$box yMin] < [$die yMin] || [$box yMax] > [$die yMax])} {
        lappend rails $box
      }
    }
  }
  foreach rail $rails {
    set bottom [expr {[$rail yMin] < [$die yMin]}]
    set centre [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set inner  [expr {$bottom ? $centre + $pitch : $centre - $pitch}]
    set covered 0
    set copies {}
    foreach entry $vias {
      lassign $entry swire box
      lassign [$box getViaXY] x y
      if {$x < [$rail xMin] || $x > [$rail xMax]} {
        continue
      }
      if {$y == $centre} {
        set covered 1
      } elseif {$y == $inner} {
        lappend copies $entry
      }
    }
    if {$covered} {
      continue
    }
    foreach entry $copies {
      lassign $entry swire box
      lassign [$box getViaXY] x y
      set shift [expr {$centre - $inner}]
      set via [$box getBlockVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via $x [expr {$y + $shift}] [$box getWireShapeType]
      } else {
        odb::dbSBox_create $swire [$box getTechVia] $x [expr {$y + $shift}] [$box getWireShapeType]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in {M3 M4}
            && [$box xMin] >= [$rail xMin] && [$box xMax] <= [$rail xMax]
            && abs(([$box yMin] + [$box yMax]) / 2 - $inner) < 50} {
          set shift [expr {$centre - $inner}]
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
            [$box xMax] [expr {[$box yMax] + $shift}] [$box getWireShapeType]
        }
      }
    }
    incr joined
  }
}
puts "Edge rails joined: $joined"

save_stage 3_pdn
