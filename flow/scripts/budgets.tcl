# ==============================================================================
# budgets.tcl    Bank port budgets from the placed top
# ==============================================================================

set_thread_count [expr {[info exists ::env(BUDGET_THREADS)] ? $::env(BUDGET_THREADS) : 4}]

set platform $::env(FLOW_HOME)/platforms/asap7
set views    $::env(BUDGET_VIEWS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Maxima come from SS and minima from FF, but both corners give both, and the
# worse of the two is kept.
set corners {slow fast}
define_corners {*}$corners
foreach {corner process} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner \
        [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty -corner $corner $views/pge_bank_$corner.lib
}

read_db $::env(BUDGET_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock state
# ------------------------------------------------------------------------------

# Before the tree the clock port reaches registers, clock gates and the
# partitions' clock pins directly.
set built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    set built 0
  }
}
if {$built} {
  set ::clock_tree_built 1
}

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(BUDGET_SPEF)
  }
} else {
  estimate_parasitics -placement
}

read_sdc $::env(BUDGET_TOP_SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}

# The partition's own uncertainty is charged inside it, so the output budgets
# leave it out.
set stream [open $::env(BUDGET_BANK_SDC)]
set bank_sdc [read $stream]
close $stream
foreach side {setup hold} {
  if {![regexp "set_clock_uncertainty\\s+-$side\\s+(\[0-9.\]+)" $bank_sdc -> value]} {
    error "no $side uncertainty in $::env(BUDGET_BANK_SDC)"
  }
  set uncertainty($side) $value
}
set period [get_property [get_clocks clk] period]

# ------------------------------------------------------------------------------
# Partition clock reference
# ------------------------------------------------------------------------------

# The partition's budgets count from the mean arrival at its registers: its
# clock pin's arrival plus its own latency, the midpoint of the view's clock
# tree path arcs. With ideal clocks both are zero.
proc view_latency {corner} {
  global views
  set stream [open $views/pge_bank_$corner.lib]
  set text [read $stream]
  close $stream
  set values {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] \
      {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)}]
    if {[regexp $pattern $text -> value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "no clock tree path in the $corner view"
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 8} {
  error "[llength $partitions] partitions in the top, not 8"
}

sta::find_requireds
foreach name $partitions {
  foreach corner $corners {
    set reference($name,$corner) 0.0
  }
  if {!$built} {
    continue
  }
  set pin [get_pins $name/clk]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach corner $corners {
    set pin_ps [sta::time_sta_ui [dict get $arrival clk $corner]]
    set reference($name,$corner) [expr {$pin_ps + [view_latency $corner]}]
  }
}

# ------------------------------------------------------------------------------
# Arrival and required time at each partition pin
# ------------------------------------------------------------------------------

# {corner {arrival_max ps arrival_min ps required_max ps required_min ps}},
# the extremes over both edges and every clocked path through the pin
proc pin_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ clk [v^] } [$path tag] -> corner]} {
          continue
        }
        set pick [expr {$side eq "max" ? "max" : "min"}]
        set other [expr {$side eq "max" ? "min" : "max"}]
        foreach {kind value choose} [list arrival [$path arrival] $pick required [$path required] $other] {
          if {abs($value) > 1e-6} {
            continue
          }
          set value [sta::time_sta_ui $value]
          set key ${kind}_$side
          if {[dict exists $times $corner $key]} {
            set value [tcl::mathfunc::$choose $value [dict get $times $corner $key]]
          }
          dict set times $corner $key $value
        }
      }
      $paths finish
    }
  }
  return $times
}

# Interface groups as in the partition's SDC, inputs and outputs apart. The
# top holds scan_en by case analysis in both modes, so it has no arrival of
# its own and takes the figures of the scan inputs.
set groups {
  load_in      input  {load_valid load_data}                          "Load bus"
  load_out     output {load_credit}                                   ""
  query_in     input  {lane_query_valid lane_query_data}              "Query bus"
  query_out    output {lane_query_credit}                             ""
  row_in       input  {lane_row_credit}                               "Row bus"
  row_out      output {lane_row_valid lane_row_data}                  ""
  reset_in     input  {rst_n}                                         "Reset"
  scan_in      input  {scan_en scan_in}                               "Scan"
  scan_out     output {scan_out}                                      ""
  lane_req_in  input  {lane_req_credit}                               "Crossbar, lane request"
  lane_req_out output {lane_req_valid lane_req_data}                  ""
  lane_rsp_in  input  {lane_rsp_valid lane_rsp_data}                  "Crossbar, lane response"
  bank_req_in  input  {bank_req_valid bank_req_data}                  "Crossbar, bank request"
  bank_rsp_out output {bank_rsp_valid bank_rsp_data}                  "Crossbar, bank response"
}
foreach {group direction ports title} $groups {
  foreach port $ports {
    set group_of($port) $group
  }
  set pins($group) 0
  set measured($group) 0
}

set unmeasured {}

# Budget of a pin: for an input, the arrival less the reference; for an output,
# the part of the period that the top takes after the pin.
foreach name $partitions {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set port [[$iterm getMTerm] getName]
    regsub {\[[0-9]+\]$} $port {} base
    if {$base eq "clk"} {
      continue
    }
    if {![info exists group_of($base)]} {
      error "$name/$port belongs to no port group"
    }
    set group $group_of($base)
    incr pins($group)
    set pin [sta::find_pin $name/$port]
    set times [pin_times $pin]
    set seen 0
    dict for {corner values} $times {
      set offset $reference($name,$corner)
      set figures {}
      if {[$iterm isInputSignal]} {
        if {[dict exists $values arrival_max]} {
          dict set figures max [expr {[dict get $values arrival_max] - $offset}]
        }
        if {[dict exists $values arrival_min]} {
          dict set figures min [expr {[dict get $values arrival_min] - $offset}]
        }
      } else {
        if {[dict exists $values required_max]} {
          dict set figures max [expr {$offset + $period - $uncertainty(setup) - [dict get $values required_max]}]
        }
        if {[dict exists $values required_min]} {
          dict set figures min [expr {$offset + $uncertainty(hold) - [dict get $values required_min]}]
        }
      }
      dict for {side value} $figures {
        set seen 1
        set better [expr {$side eq "max" ? "max" : "min"}]
        if {![info exists worst($group,$side)] || $value == [tcl::mathfunc::$better $value [lindex $worst($group,$side) 0]]} {
          set worst($group,$side) [list $value $name $port $corner]
        }
      }
    }
    if {$seen} {
      incr measured($group)
    } else {
      dict set unmeasured $port 1
    }
  }
}

# ------------------------------------------------------------------------------
# Margins and rounding
# ------------------------------------------------------------------------------

# Placement sees neither the trees nor the routes. A maximum gets 40 ps for
# the skew between a top register and the partition's mean arrival and 20 ps
# for detours, and a minimum loses the 40 ps of skew, since a detour only
# helps hold.
set margin(max) 60
set margin(min) 40
set step 5

# A class whose worst slot moved the wrong way between two placed tops gets
# that drift on top of its margin, in ps, keyed by group and side. The tops
# are release 1.1's, placed once with the placed partition's abstract and
# once with the routed partition's views of hold-2 (Run Record: Scan Hold
# Buffers, section 5). That change of views is larger than any later one, so
# its drift bounds the next.
set drift {
  query_in,max     67
  scan_in,max      45
  reset_in,max     29
  lane_rsp_in,max  14
  query_out,max     7
  lane_req_out,max  3
  load_in,min      11
}

proc budget {group side} {
  global worst margin step drift
  set value [lindex $worst($group,$side) 0]
  set extra [expr {[dict exists $drift $group,$side] ? [dict get $drift $group,$side] : 0}]
  if {$side eq "max"} {
    return [expr {int(ceil(($value + $margin(max) + $extra) / double($step))) * $step}]
  }
  return [expr {int(floor(($value - $margin(min) - $extra) / double($step))) * $step}]
}

foreach {group direction ports title} $groups {
  foreach side {max min} {
    if {![info exists worst($group,$side)]} {
      error "no pin of group $group has a $side path at the top"
    }
  }
}

# ------------------------------------------------------------------------------
# Budgets file
# ------------------------------------------------------------------------------

set source_db [file tail $::env(BUDGET_DB)]
set stream [open $::env(BUDGET_SDC) w]
puts $stream "# Generated by flow/scripts/budgets.tcl (make bank-budgets) from $source_db, do not edit"
puts $stream "# =============================================================================="
puts $stream "# pge_bank.budgets.sdc    Bank port budgets from the worst top slot"
puts $stream "# =============================================================================="
puts $stream ""
puts $stream "# Worst of the eight slots at SS and FF, maxima $margin(max) ps later and minima"
puts $stream "# $margin(min) ps earlier than measured. Sourced after 'set outside'."
dict for {key extra} $drift {
  puts $stream "# [string map {, " "} $key] widened by a further $extra ps of drift between placed tops."
}

# Measured figures without margin, for bank-budgets-report
set figures ""
if {[info exists ::env(BUDGET_MEASURED)] && $::env(BUDGET_MEASURED) ne ""} {
  set figures [open $::env(BUDGET_MEASURED) w]
  puts $figures [join {group command side measured_ps slot corner ports} \t]
}

foreach {group direction ports title} $groups {
  if {$title ne ""} {
    puts $stream ""
    puts $stream "# $title"
  }
  if {"scan_en" in $ports} {
    puts $stream "# scan_en is constant at the top and takes the figures of scan_in"
  }
  set names {}
  foreach port $ports {
    if {$port in {load_data lane_query_data lane_row_data lane_req_data lane_rsp_data
                  bank_req_data bank_rsp_data scan_in scan_out}} {
      lappend names "$port\[*\]"
    } else {
      lappend names $port
    }
  }
  set command [expr {$direction eq "input" ? "set_input_delay " : "set_output_delay"}]
  set names [join $names " "]
  set objects [expr {[regexp {[ *]} $names] ? "\[get_ports {$names}\]" : "\[get_ports $names\]"}]
  foreach side {max min} {
    puts $stream [format "%s {*}\$outside -%s %4d %s" $command $side [budget $group $side] $objects]
    if {$figures ne ""} {
      lassign $worst($group,$side) value name port corner
      puts $figures [join [list $group [string trim $command] $side [format %.3f $value] \
        $name/$port $corner $names] \t]
    }
  }
}
close $stream
if {$figures ne ""} {
  close $figures
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set stream [open $::env(BUDGET_REPORT) w]
puts $stream "Port budgets of pge_bank from $::env(BUDGET_DB)"
puts $stream [format "Clocks %s, period %.0f ps, margins +%d ps (max) and -%d ps (min)" \
  [expr {$built ? "propagated" : "ideal"}] $period $margin(max) $margin(min)]
if {$built} {
  foreach name $partitions {
    puts $stream [format "Mean register arrival of %-8s %8.1f ps slow %8.1f ps fast" $name \
      $reference($name,slow) $reference($name,fast)]
  }
}
puts $stream ""
puts $stream [format "%-13s %9s %8s  %-28s %6s %8s %8s  %-28s %6s %8s %6s" \
  group pins max "worst slot, max" corner measured min "worst slot, min" corner measured inside]
foreach {group direction ports title} $groups {
  set row [list $group "$measured($group)/$pins($group)"]
  foreach side {max min} {
    lassign $worst($group,$side) value name port corner
    lappend row [budget $group $side] "$name/$port" $corner [format %.1f $value]
  }
  # What the period leaves the partition between its register and the pin
  set inside [expr {$period - $uncertainty(setup) - [budget $group max]}]
  lappend row [format %.0f $inside]
  puts $stream [format "%-13s %9s %8d  %-28s %6s %8s %8d  %-28s %6s %8s %6s" {*}$row]
  if {$inside <= 0} {
    lappend starved $group
  }
}

puts $stream ""
if {[info exists starved]} {
  puts $stream "No time left inside the partition for: [join $starved " "]"
} else {
  puts $stream "Every group leaves the partition time between its register and the pin."
}

# Pins that no clocked path reaches in one slot or more
puts $stream "Without a path at the top: [join [lsort -dictionary [dict keys $unmeasured]] " "]"

# Limits that the sign-off configuration's port entry must stay within
foreach direction {input output} {
  set lows {}
  set highs {}
  foreach {group group_direction ports title} $groups {
    if {$group_direction eq $direction} {
      lappend lows [budget $group min]
      lappend highs [budget $group max]
    }
  }
  puts $stream [format "%s_ns = \[%.3f, %.3f\]" $direction \
    [expr {max(0, [tcl::mathfunc::max {*}$lows]) / 1000.0}] [expr {[tcl::mathfunc::min {*}$highs] / 1000.0}]]
}
close $stream

puts [exec cat $::env(BUDGET_REPORT)]
