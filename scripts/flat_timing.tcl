# ==============================================================================
# flat_timing.tcl    Flat timing of the top with its partitions
# ==============================================================================

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set reports  $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set process  [dict get {slow SS fast FF} $corner]
set name     ${mode}_$corner
file mkdir $reports

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set bank_spef    $::env(FLAT_BANK_SPEF)
set sdc          constraints/pge_top.$mode.sdc

set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # The kit has a later SIMPLE RVT library at FF beside the 2021 one that
    # the other Vts and sign-off read, so the earliest is taken
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]]
    if {![llength $found]} {
      fail "no $group $vt $process library"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib

foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef $sdc {*}$libraries] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} {
  exit 1
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The SRAMs have a typical view only, read at both corners
foreach library $libraries {
  read_liberty $library
}

# The partition is linked from its own netlist, never from its timing view
read_verilog $bank_netlist
read_verilog $top_netlist
link_design pge_top

set partitions [get_cells -filter "ref_name == pge_bank" *]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] instances of pge_bank, not 8"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    fail "[get_full_name $partition] is a leaf cell, not the partition's netlist"
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $bank_spef
}

# A driver without a load has no parasitics in any extraction, so only
# drivers with another pin on their net count as unannotated.
report_parasitic_annotation > $reports/${name}_annotation.txt
report_parasitic_annotation -report_unannotated > $reports/${name}_unannotated.txt
set stream [open $reports/${name}_unannotated.txt]
set listing [split [read $stream] "\n"]
close $stream
set unannotated 0
set unloaded 0
foreach line $listing {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$net eq "" || $net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} {
    incr unloaded
  } else {
    incr unannotated
  }
}
puts [format "Parasitics: %d loaded drivers unannotated, %d drivers without a load" $unannotated $unloaded]
if {$unannotated} {
  fail "$unannotated loaded drivers without parasitics, see ${name}_unannotated.txt"
}

# ------------------------------------------------------------------------------
# Port reference
# ------------------------------------------------------------------------------

# The top's SDC counts its port delays from the register nearest the mean
# clock arrival. Flat, the partitions' registers would join that mean and put
# it about 95 ps after the top's own, so the register is chosen here from the
# top's registers alone and handed to the SDC. The clock is defined again by
# the SDC.
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set prefixes [lmap partition $partitions {string cat [get_full_name $partition] /}]
set top_arrivals {}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set inside 0
  foreach prefix $prefixes {
    if {[string first $prefix $pin_name] == 0} {
      set inside 1
    }
  }
  set vertex [lindex [$pin vertices] 0]
  if {$inside || [::clock_arrival::active_edge $vertex] ne "rise"} {
    continue
  }
  set arrival [::clock_arrival::at_vertex $vertex rise 1]
  if {[dict exists $arrival clk]} {
    dict set top_arrivals $pin [lindex [dict values [dict get $arrival clk]] 0]
  }
}
if {[dict size $top_arrivals] == 0} {
  fail "no top register reached by clk"
  exit 1
}

set top_mean [expr {[tcl::mathop::+ {*}[dict values $top_arrivals]] / [dict size $top_arrivals]}]
set ::top_port_reference ""
set nearest 1.0
dict for {pin arrival} $top_arrivals {
  if {abs($arrival - $top_mean) < $nearest} {
    set nearest [expr {abs($arrival - $top_mean)}]
    set ::top_port_reference $pin
  }
}
puts [format "Port reference: %s, %.1f ps from the mean of %d top registers at %.1f ps" \
  [get_full_name $::top_port_reference] [sta::time_sta_ui $nearest] \
  [dict size $top_arrivals] [sta::time_sta_ui $top_mean]]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's SDC leaves the SRAMs to the partition's views. Flat, they get the
# partition's own 10% derate here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

set setup      [worst_slack -max]
set hold       [worst_slack -min]
set setup_tns  [total_negative_slack -max]
set hold_tns   [total_negative_slack -min]

set paths {-format full_clock_expanded -fields {fanout cap slew} -digits 1}
report_checks -path_delay max {*}$paths -group_path_count 10 > $reports/${name}_setup.txt
report_checks -path_delay min {*}$paths -group_path_count 10 > $reports/${name}_hold.txt

# Paths through the partitions' pins, clock aside
set boundary {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
# A search frees the path ends of the one before, so each slack is taken
# right away.
foreach side {max min} {
  set worst [lindex [find_timing_paths -path_delay $side -through $boundary] 0]
  set crossing($side) [expr {$worst eq "" ? "none" : [format %.1f [sta::time_sta_ui [$worst slack]]]}]
}

set report $reports/${name}_crossing.txt
report_checks -path_delay max -through $boundary -format summary -group_path_count 20 > $report
report_checks -path_delay min -through $boundary -format summary -group_path_count 20 >> $report
report_checks -path_delay max -through $boundary {*}$paths -group_path_count 3 >> $report
report_checks -path_delay min -through $boundary {*}$paths -group_path_count 3 >> $report

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.txt

if {$setup < 0} {
  fail [format "setup slack %.1f ps" $setup]
}
if {$hold < 0} {
  fail [format "hold slack %.1f ps" $hold]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set line [format "%-6s %-5s  setup %8.1f ps  hold %8.1f ps  tns %10.1f / %8.1f ps  crossing %8s / %8s ps  unannotated %d  %s" \
  $mode $corner $setup $hold $setup_tns $hold_tns \
  $crossing(max) $crossing(min) \
  $unannotated $verdict]
puts $line
set stream [open $reports/${name}_summary.txt w]
puts $stream $line
foreach failure $failures {
  puts $stream "  $failure"
}
close $stream

exit [expr {[llength $failures] ? 1 : 0}]
