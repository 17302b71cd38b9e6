# ==============================================================================
# slvt_swap.tcl    Swap LVT cells on the last setup-failing paths to SLVT
# ==============================================================================

# Used by the top's final stage on the routed, extracted database. On each
# path that misses setup at the slow corner, one LVT cell a round is swapped
# for its SLVT twin, which has the same footprint and pins, so no wire moves.
# Buffers are tried first, then the path's other combinational cells.
# Registers and the launch clock's cells are never swapped, since a clock
# cell moves the arrival of every register below it. A swap is kept only
# while the endpoint keeps the given hold margin at every corner, and while
# the worst hold of the design stays where it stood, or above the margin.

# Worst slack at one endpoint, in ps; 1e9 where no path reaches it
proc endpoint_slack {side corner pin} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# An LVT combinational cell whose outputs drive no clock net
proc swap_candidate {name} {
  # Names come from the timer, whose escapes the database does not share
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_L$} $master]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Cells of a path's data part, buffers first. The pins run from the endpoint
# back to the clock source; the launch clock's part begins at the launching
# register's clock pin.
proc path_data_cells {end} {
  set buffers {}
  set others {}
  foreach pin [[$end path] pins] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      break
    }
    # A port is no cell; get_cells would read it as its net and give every
    # cell on that net
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {[regexp {^BUFx} [get_property $cell ref_name]]} {
      lappend buffers $name
    } else {
      lappend others $name
    }
  }
  return [concat [lsort -unique $buffers] [lsort -unique $others]]
}

# Returns {swaps rounds refused}. The first corner is the setup corner, and
# paths under the setup margin count as misses.
proc swap_setup_misses {corners max_rounds hold_margin {setup_margin 0.0}} {
  set setup_corner [lindex $corners 0]
  foreach corner $corners {
    set floor($corner) [expr {min([worst_slack -corner $corner -min], $hold_margin)}]
  }
  set swapped 0
  set refused 0
  set rounds 0
  while {$rounds < $max_rounds} {
    incr rounds
    # The next search frees these path ends, so names are taken first
    set candidates {}
    foreach end [find_timing_paths -path_delay max -corner $setup_corner -slack_max $setup_margin \
                   -group_path_count 200 -endpoint_path_count 1] {
      lappend candidates [list [get_full_name [$end pin]] [path_data_cells $end]]
    }

    set changed 0
    foreach entry $candidates {
      lassign $entry endpoint names
      set endpoint [sta::find_pin $endpoint]
      foreach name $names {
        # A cell shared with an earlier endpoint of this round may be swapped
        if {![swap_candidate $name]} {
          continue
        }
        set master [get_property [sta::find_instance $name] ref_name]
        regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin
        replace_cell [sta::find_instance $name] $twin
        set keep 1
        foreach corner $corners {
          if {[endpoint_slack min $corner $endpoint] < $hold_margin
              || [worst_slack -corner $corner -min] < $floor($corner)} {
            set keep 0
          }
        }
        if {!$keep} {
          replace_cell [sta::find_instance $name] $master
          incr refused
          continue
        }
        incr swapped
        set changed 1
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  return [list $swapped $rounds $refused]
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# The late ECO repairs hold before its new port register delay buffers are
# routed, on estimated clock wires, so the final stage can find hold misses
# that routing brought. The combinational cells of such a path, buffers
# first, get a slower twin of the same footprint and pins, SLVT to LVT or
# LVT to RVT, one a round, so that no wire moves. A swap is kept only while
# the endpoint's hold improves and every path through the cell keeps the
# given setup margin at the setup corner.

# The slower twin of a cell on a hold path, or "" for none. The launching
# register may take one too, which slows its clock-to-output; the capturing
# register may not, since its hold time would grow with it.
proc hold_twin {name {capture ""}} {
  set inst [sta::sta_to_db_inst [sta::find_instance $name]]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DHL|DLL|ICG|TAP|FILL|DECAP|TIE)} $master]
      || ([regexp {^(DFF|SDF)} $master] && $name eq $capture)} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin]} {
    return $twin
  }
  if {[regsub {_ASAP7_75t_L$} $master _ASAP7_75t_R twin]} {
    return $twin
  }
  return ""
}

# Worst setup slack, in ps, of the paths through a cell's outputs
proc through_slack {corner name} {
  set outputs [get_pins -quiet -of_objects [sta::find_instance $name] -filter "direction == output"]
  if {![llength $outputs]} {
    return 1e9
  }
  set ends [find_timing_paths -path_delay max -corner $corner -through $outputs -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Returns {swaps rounds refused}. The first corner is the setup corner; hold
# is repaired at every corner to the hold margin.
proc swap_hold_misses {corners max_rounds hold_margin setup_margin} {
  set setup_corner [lindex $corners 0]
  set swapped 0
  set refused 0
  set rounds 0
  while {$rounds < $max_rounds} {
    incr rounds
    set candidates {}
    foreach corner $corners {
      foreach end [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                     -group_path_count 200 -endpoint_path_count 1] {
        lappend candidates [list $corner [get_full_name [$end pin]] [path_data_cells $end]]
      }
    }

    set changed 0
    foreach entry $candidates {
      lassign $entry corner endpoint names
      set endpoint [sta::find_pin $endpoint]
      set capture [expr {[$endpoint is_top_level_port] ? "" : [get_full_name [$endpoint instance]]}]
      set before [endpoint_slack min $corner $endpoint]
      if {$before >= $hold_margin} {
        continue
      }
      foreach name $names {
        set twin [hold_twin $name $capture]
        if {$twin eq ""} {
          continue
        }
        # A register's setup time grows too, so the design's worst setup
        # may not fall below where it stood or below the margin
        set floor [expr {min([worst_slack -corner $setup_corner -max], $setup_margin)}]
        set master [get_property [sta::find_instance $name] ref_name]
        replace_cell [sta::find_instance $name] $twin
        if {[endpoint_slack min $corner $endpoint] <= $before
            || [through_slack $setup_corner $name] < $setup_margin
            || [worst_slack -corner $setup_corner -max] < $floor} {
          replace_cell [sta::find_instance $name] $master
          incr refused
          continue
        }
        incr swapped
        set changed 1
        break
      }
    }
    if {!$changed} {
      break
    }
  }
  return [list $swapped $rounds $refused]
}
