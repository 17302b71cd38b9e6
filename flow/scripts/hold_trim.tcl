# ==============================================================================
# hold_trim.tcl    Take surplus hold buffers off paths that miss setup
# ==============================================================================

# Used by the top's ECO stage on the routed, extracted database, before its
# setup repair. Hold repair works at every corner at once and stops when the
# margin is met, and setup repair does not take its buffers out again, so a
# port path can keep more hold buffers than hold at the fast corner needs.
# On each path that misses setup at the setup corner, the hold buffers that
# hold repair made (named hold<n>, after their module's path) are taken out
# one at a time. A removal is kept only while the path's setup slack
# improves, every endpoint the buffer fed keeps the hold margin at every
# corner, and the design's worst hold stays where it stood or above the
# margin. A refused removal puts the same buffer back at the same place,
# driving the same pins.

# Worst slack at one endpoint, in ps; 1e9 where no path reaches it
proc trim_endpoint_slack {side corner pin} {
  set ends [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Hold buffers on a path's data part, from the endpoint back to the
# launching register's clock pin or the input port
proc trim_path_buffers {end} {
  set names {}
  foreach pin [[$end path] pins] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      break
    }
    if {[$pin is_top_level_port]} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {[regexp {(^|/)hold[0-9]+$} $name] && [regexp {^BUFx} [get_property $cell ref_name]]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# Takes out one hold buffer, or puts it back. Returns 1 if it stays out,
# 0 if it was put back or could not be taken out.
proc trim_one_buffer {name endpoint corners margin floors} {
  upvar 1 $floors floor
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set out_net [[$inst findITerm Y] getNet]
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    return 0
  }
  # Timer pins stay valid while their nets change; database names carry
  # other escapes than the timer's
  set out_pin [get_pins $name/Y]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets -of_objects $out_pin]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  set ends [get_fanout -from $out_pin -endpoints_only -flat]
  set setup_corner [lindex $corners 0]
  set setup_before [trim_endpoint_slack max $setup_corner $endpoint]
  set worst_setup_before [worst_slack -corner $setup_corner -max]

  remove_buffers [get_cells $name]
  if {[$block findInst $name] ne "NULL"} {
    return 0
  }

  set keep [expr {[trim_endpoint_slack max $setup_corner $endpoint] > $setup_before
                  && [worst_slack -corner $setup_corner -max] >= $worst_setup_before}]
  foreach corner $corners {
    if {!$keep} {
      break
    }
    if {[worst_slack -corner $corner -min] < $floor($corner)} {
      set keep 0
    }
    foreach end $ends {
      if {[trim_endpoint_slack min $corner $end] < $margin} {
        set keep 0
        break
      }
    }
  }
  if {$keep} {
    return 1
  }
  insert_buffer -buffer_cell $master -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_restore -net_name hold_restore_net
  return 0
}

# Returns {removed rounds refused}. The first corner is the setup corner.
# Each trial costs a few timing updates, so at most max_trials buffers are
# tried, in the order of the failing paths.
proc trim_hold_buffers {corners max_rounds hold_margin {max_trials 400}} {
  set setup_corner [lindex $corners 0]
  foreach corner $corners {
    set floor($corner) [expr {min([worst_slack -corner $corner -min], $hold_margin)}]
  }
  set removed 0
  set refused 0
  set rounds 0
  set tried {}
  while {$rounds < $max_rounds} {
    incr rounds
    # The next search frees these path ends, so names are taken first
    set candidates {}
    foreach end [find_timing_paths -path_delay max -corner $setup_corner -slack_max 0 \
                   -group_path_count 200 -endpoint_path_count 1] {
      set names [trim_path_buffers $end]
      if {[llength $names]} {
        lappend candidates [list [get_full_name [$end pin]] $names]
      }
    }

    set changed 0
    foreach entry $candidates {
      lassign $entry endpoint names
      set endpoint [sta::find_pin $endpoint]
      foreach name $names {
        # A buffer put back once is not tried again
        if {[dict exists $tried $name] || [dict size $tried] >= $max_trials} {
          continue
        }
        dict set tried $name 1
        if {[trim_one_buffer $name $endpoint $corners $hold_margin floor]} {
          incr removed
          set changed 1
          break
        }
        incr refused
      }
    }
    if {!$changed || [dict size $tried] >= $max_trials} {
      break
    }
  }
  return [list $removed $rounds $refused]
}
