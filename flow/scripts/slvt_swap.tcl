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
