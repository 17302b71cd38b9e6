# ==============================================================================
# hold_trim_test.tcl    Test of the ECO stage's hold buffer trim on the partition
# ==============================================================================

# The routed partition meets timing, so 60 ps more setup uncertainty makes
# paths that miss, some of them through hold buffers. The trim must then
# take out at least one buffer, take out only hold buffers, lower the total
# negative setup slack, and keep the hold floor at both corners. A refused
# removal must leave a buffer of the same cell in its place. Prints PASS or
# FAIL and exits 1 on a failure.

source flow/scripts/bank_corners.tcl
# HOLD_TRIM_SCRIPT names another copy of the trim script, to see this test
# fail on a bad one
if {[info exists ::env(HOLD_TRIM_SCRIPT)]} {
  source $::env(HOLD_TRIM_SCRIPT)
} else {
  source flow/scripts/hold_trim.tcl
}
bank_open_built 6_final.odb
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $bank_dir trim_test_[pid].spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
set_clock_uncertainty -setup [expr {30 + 60}] [all_clocks]

set failures {}
set tns_before [total_negative_slack -corner slow -max]
foreach corner {slow fast} {
  set hold_before($corner) [worst_slack -corner $corner -min]
}
if {$tns_before >= 0} {
  lappend failures "no setup miss to work on"
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

lassign [trim_hold_buffers {slow fast} 3 10.0] removed rounds refused
set tns_after [total_negative_slack -corner slow -max]
puts [format "total negative setup %.1f -> %.1f ps, %d hold buffers removed in %d rounds, %d put back" \
  $tns_before $tns_after $removed $rounds $refused]

set gone {}
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend gone $name
  }
}
set added {}
foreach inst [$block getInsts] {
  if {![info exists master_before([$inst getName])]} {
    lappend added $inst
  }
}
foreach name $gone {
  if {![regexp {(^|/)hold[0-9]+$} $name]} {
    lappend failures "$name ($master_before($name)) was removed and is no hold buffer"
  }
}
if {$removed == 0} {
  lappend failures "no hold buffer removed"
}
if {[llength $gone] - [llength $added] != $removed} {
  lappend failures "$removed removals counted, [llength $gone] cells gone and [llength $added] added"
}
# Every added cell is a buffer put back, of a removed buffer's cell
set gone_masters [lmap name $gone {set master_before($name)}]
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {![string match *hold_restore* [$inst getName]] || $master ni $gone_masters} {
    lappend failures "[$inst getName] ($master) was added"
  }
}
if {$tns_after <= $tns_before} {
  lappend failures "total negative setup did not improve"
}
foreach corner {slow fast} {
  set hold [worst_slack -corner $corner -min]
  if {$hold < min($hold_before($corner), 10.0)} {
    lappend failures "hold at $corner fell to $hold ps from $hold_before($corner) ps"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: hold_trim"
