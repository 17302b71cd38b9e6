# ==============================================================================
# top_setup.tcl    Views and settings shared by the top's stages
# ==============================================================================

set_thread_count [expr {[info exists ::env(TOP_THREADS)] ? $::env(TOP_THREADS) : 8}]

set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(TOP_BUILD)
set abstract  $::env(TOP_ABSTRACT)
set sdc_func  $::env(TOP_SDC)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Placement times the slow corner alone. From the clock tree on, a stage sets
# top_corners to {slow fast} before sourcing this file, so that hold is
# repaired where it binds.
if {![info exists top_corners]} {
  set top_corners {slow}
}
set processes {slow SS fast FF typical TT}
if {[llength $top_corners] > 1} {
  define_corners {*}$top_corners
}

# LVT is the cell set of synthesis. SLVT is loaded but kept out of use until
# timing repair decides where it pays.
set vts {LVT SLVT}
foreach corner $top_corners {
  set process [dict get $processes $corner]
  set scope [expr {[llength $top_corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scope [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
    }
    read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty {*}$scope $abstract/pge_bank_$corner.lib
}

proc read_top_lefs {} {
  global platform abstract
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $abstract/pge_bank.lef
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

proc read_top_constraints {} {
  global platform sdc_func
  read_sdc $sdc_func

  # Leave scan_en free in the flow, so that its net is buffered like any
  # other and shift paths are seen by repair. Sign-off holds it per mode.
  unset_case_analysis [get_ports scan_en]

  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # The platform gives the power layers no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  set_dont_use [get_lib_cells {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]
}

# ------------------------------------------------------------------------------
# Hold repair by path class
# ------------------------------------------------------------------------------

# Scan hops whose flops share a leaf net are left out while everything else
# is repaired to the stage's margin, and are then repaired to 8 ps, below the
# 14 ps that such a hop holds at FF with no buffer (Specification, section
# 11). The stages that repair hold source scan_order.tcl for the hops.
set top_scan_margin 8

proc top_scan_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/SI"]
    }
  }
  return $pins
}

proc top_repair_hold {margin args} {
  set leaf_inputs [scan_leaf_inputs]
  if {[llength $leaf_inputs]} { set_false_path -hold -to $leaf_inputs }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[llength $leaf_inputs]} { unset_path_exceptions -hold -to $leaf_inputs }
  repair_timing -hold -hold_margin $::top_scan_margin {*}$args
}

proc save_stage {name} {
  global build
  # Buffers added by repair join the supply nets
  global_connect
  write_db $build/$name.odb
}

# A cell joins the query port's fence when it drives only fenced cells or
# query pins, and takes an input from one of them: the port buffers, the
# ready logic and later repair buffers. Logic that only feeds the fence from
# the spine stays out, because none of its inputs comes from the fence.
proc join_query_region {} {
  set block [ord::get_db_block]
  set group [$block findGroup query_port]
  if {$group eq "NULL"} {
    return
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set outputs 0
      set feeds_fence 1
      set fed_by_fence 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set from_port 0
        foreach port [$net getBTerms] {
          if {[string match query_* [$port getName]]} {
            set from_port 1
          } elseif {[$iterm isOutputSignal]} {
            set feeds_fence 0
          }
        }
        if {[$iterm isOutputSignal]} {
          incr outputs
          foreach other [$net getITerms] {
            if {$other ne $iterm && [[$other getInst] getGroup] ne $group} {
              set feeds_fence 0
            }
          }
        } elseif {[$iterm isInputSignal]} {
          if {$from_port} {
            set fed_by_fence 1
          }
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[$other getInst] getGroup] eq $group} {
              set fed_by_fence 1
            }
          }
        }
      }
      if {$outputs && $feeds_fence && $fed_by_fence} {
        $group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "Query region: $joined cells joined"
}

# The pin placer runs before the grid and can put a pin on the track of a
# supply strap or of a strap's via stack at the die edge, which the router
# then cannot clear. Such pins move sideways by whole tracks to the nearest
# place clear of the straps and of other pins. Their nets are returned.
proc clear_pins_of_straps {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edge [ord::microns_to_dbu 2.0]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] > [$die xMin] + $edge && [$box xMax] < [$die xMax] - $edge
            && [$box yMin] > [$die yMin] + $edge && [$box yMax] < [$die yMax] - $edge} {
          continue
        }
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$box isVia]} {
          dict lappend straps [[$box getTechLayer] getName] $shape
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
          dict lappend straps [$layer getName] $shape
        }
      }
    }
  }
  set taken {}
  foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend taken [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $port]
      }
    }
  }

  set gap [ord::microns_to_dbu 0.1]
  set spacing [ord::microns_to_dbu 0.05]
  proc clashes {boxes x_low y_low x_high y_high gap {self ""}} {
    foreach other $boxes {
      lassign $other other_x_low other_y_low other_x_high other_y_high owner
      if {$self ne "" && $owner eq $self} {
        continue
      }
      if {$x_low < $other_x_high + $gap && $x_high > $other_x_low - $gap
          && $y_low < $other_y_high + $gap && $y_high > $other_y_low - $gap} {
        return 1
      }
    }
    return 0
  }

  set moved {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        set name  [$layer getName]
        if {![dict exists $straps $name]} {
          continue
        }
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
        if {![clashes [dict get $straps $name] $x_low $y_low $x_high $y_high $gap]} {
          continue
        }
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set pitch [$layer getPitch]
        set steps {}
        for {set step 1} {$step <= 60} {incr step} {
          lappend steps $step [expr {-$step}]
        }
        foreach step $steps {
          set dx [expr {$vertical ? $step * $pitch : 0}]
          set dy [expr {$vertical ? 0 : $step * $pitch}]
          set box_new [list [expr {$x_low + $dx}] [expr {$y_low + $dy}] [expr {$x_high + $dx}] [expr {$y_high + $dy}]]
          if {![clashes [dict get $straps $name] {*}$box_new $gap]
              && ![clashes [dict get $taken $name] {*}$box_new $spacing $port]} {
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer {*}$box_new
            dict lappend taken $name [concat $box_new [list $port]]
            lappend moved [$port getNet]
            break
          }
        }
      }
    }
  }
  puts "Pins moved off the straps: [llength $moved]"
  return $moved
}

# The first cell above a clock net that is not a buffer: a clock gate, or
# the clock port. A register may move to another leaf net only under the
# same source, or its gating would change.
proc clock_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return port
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
}

# Registers on port paths, found by walking from each port through its logic
# cone to the flops, forward from inputs and back from outputs. Scan enable
# is held by case analysis in both modes and starts no path.
proc port_walk {start forward} {
  upvar #0 port_registers_found found
  set queue [list $start]
  set seen [dict create $start 1]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $seen $next]
            && ($forward ? [$other isOutputSignal] : [$other isInputSignal])} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
}

proc port_registers {} {
  global port_registers_found
  set port_registers_found {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk scan_en}} {
      continue
    }
    port_walk $net [expr {[$port getIoType] eq "INPUT"}]
  }
  return $port_registers_found
}
