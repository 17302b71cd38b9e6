# ==============================================================================
# reset_paths.tcl    Paths from the reset pin in flat timing of both levels
# ==============================================================================
#
# Reads the design as flat_timing.tcl does (same environment, one mode and
# corner a session) and then lists every path that starts at rst_n, worst
# first, setup and hold, with its endpoint. The reset pin's budget is the
# input delay that the top's SDC sets on it. The run fails if any such path
# has negative slack, or if no path from rst_n ends at a register of each
# pattern in RESET_PORT_REGISTERS: the registers that drive the stream ports
# and clear on the pin itself.
#
#   RESET_REPORT          report file
#   RESET_PORT_REGISTERS  glob patterns of the port registers' pins, by
#                         default those of the ingest skid buffer's ready,
#                         the query port's ready and the output skid
#                         buffer's valid

set reset_report $::env(RESET_REPORT)
set port_patterns {*u_ingest_skid*in_ready* *query_ready* *u_group_skid*out_valid*}
if {[info exists ::env(RESET_PORT_REGISTERS)]} {
  set port_patterns $::env(RESET_PORT_REGISTERS)
}

# flat_timing.tcl ends in exit. Here its exit only ends the sourced script
# and keeps its code, so that the design stays loaded.
rename exit ::reset_paths_exit
set ::flat_code ""
proc exit {{code 0}} {
  set ::flat_code $code
  return -code return
}
source scripts/flat_timing.tcl
rename exit ""
rename ::reset_paths_exit exit

set reset_failures {}
proc reset_fail {message} {
  global reset_failures
  lappend reset_failures $message
  puts "FAIL: $message"
}

if {$::flat_code eq ""} {
  reset_fail "flat_timing.tcl ended without its exit"
}
if {![info exists setup] || ![info exists hold]} {
  reset_fail "flat_timing.tcl stopped before the design was timed"
  exit 1
}
if {$::flat_code ne "0"} {
  reset_fail "flat timing of $name failed: [join $failures {; }]"
}

set reset_pin [get_ports -quiet rst_n]
if {$reset_pin eq ""} {
  reset_fail "no port rst_n"
  exit 1
}

set stream [open $reset_report w]
puts $stream "Paths from rst_n, $mode mode, $corner corner"
puts $stream "The input delay on rst_n, the reset pin's budget, is in each full path below"

# One path for each endpoint, all endpoints
set counted 0
set worst_port {}
foreach side {max min} {
  set paths [find_timing_paths -from $reset_pin -path_delay $side \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set rows {}
  foreach path $paths {
    lappend rows [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
  }
  set rows [lsort -real -index 1 $rows]
  puts $stream ""
  puts $stream [format "%s: %d endpoints reached from rst_n" \
    [expr {$side eq "max" ? "Setup" : "Hold"}] [llength $rows]]
  foreach row $rows {
    lassign $row pin slack
    puts $stream [format "  %10.1f ps  %s" $slack $pin]
    incr counted
    if {$slack < 0} {
      reset_fail [format "%s slack %.1f ps from rst_n to %s" $side $slack $pin]
    }
  }
  if {![llength $rows]} {
    reset_fail "no $side path from rst_n"
  }
  foreach pattern $port_patterns {
    set found ""
    foreach row $rows {
      lassign $row pin slack
      # The partitions' registers are reached only through the reset
      # pipeline, so a match inside one is not a port register
      if {[string match $pattern $pin] && ![string match u_bank_* $pin]} {
        set found $row
        break
      }
    }
    if {$found eq ""} {
      reset_fail "no $side path from rst_n ends at $pattern"
    } else {
      dict set worst_port $side $pattern $found
    }
  }
}
close $stream

# Full paths into the port registers, worst first
set paths {-format full_clock_expanded -fields {fanout cap slew} -digits 1}
foreach side {max min} {
  if {![dict exists $worst_port $side]} {
    continue
  }
  dict for {pattern row} [dict get $worst_port $side] {
    set stream [open $reset_report a]
    puts $stream ""
    puts $stream "Worst $side path from rst_n to $pattern"
    close $stream
    report_checks -path_delay $side -from $reset_pin -to [get_pins [lindex $row 0]] {*}$paths >> $reset_report
  }
}

set verdict [expr {[llength $reset_failures] ? "FAIL" : "PASS"}]
set line [format "reset  %-6s %-5s  %d path ends from rst_n" $mode $corner $counted]
foreach side {max min} {
  if {[dict exists $worst_port $side]} {
    dict for {pattern row} [dict get $worst_port $side] {
      append line [format "  %s %s %.1f ps" $side $pattern [lindex $row 1]]
    }
  }
}
append line "  $verdict"
puts $line
set stream [open $reset_report a]
puts $stream ""
puts $stream $line
foreach failure $reset_failures {
  puts $stream "  $failure"
}
close $stream

exit [expr {[llength $reset_failures] ? 1 : 0}]
