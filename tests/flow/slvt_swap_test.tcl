# ==============================================================================
# slvt_swap_test.tcl    Test of the final stage's SLVT swaps on the partition
# ==============================================================================

# The routed partition meets timing, so 60 ps more setup uncertainty makes
# paths that miss. The swap round must then raise the worst setup slack,
# swap only LVT combinational cells off the clock nets, and keep the hold
# floor at both corners. Prints PASS or FAIL and exits 1 on a failure.

source flow/scripts/bank_corners.tcl
# SLVT_SWAP_SCRIPT names another copy of the swap script, to see this test
# fail on a bad one
if {[info exists ::env(SLVT_SWAP_SCRIPT)]} {
  source $::env(SLVT_SWAP_SCRIPT)
} else {
  source flow/scripts/slvt_swap.tcl
}
bank_open_built 6_final.odb
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join $bank_dir swap_test_[pid].spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_clock_uncertainty -setup [expr {30 + 60}] [all_clocks]

set failures {}
set before [worst_slack -corner slow -max]
foreach corner {slow fast} {
  set hold_before($corner) [worst_slack -corner $corner -min]
}
if {$before >= 0} {
  lappend failures "no setup miss to work on ($before ps)"
}

# Masters before, to find what changed
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

lassign [swap_setup_misses {slow fast} 5 10.0] swapped rounds refused
set after [worst_slack -corner slow -max]
puts [format "setup %.1f -> %.1f ps, %d swaps in %d rounds, %d refused" \
  $before $after $swapped $rounds $refused]

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq $master_before($name)} {
    continue
  }
  incr changed
  if {![regexp {_ASAP7_75t_L$} $master_before($name)] || ![regexp {_ASAP7_75t_SL$} $master]} {
    lappend failures "$name went from $master_before($name) to $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      lappend failures "$name drives clock net [$net getName]"
    }
  }
}
if {$swapped == 0} {
  lappend failures "no swap"
}
if {$changed != $swapped} {
  lappend failures "$swapped swaps counted, $changed cells changed"
}
if {$after <= $before} {
  lappend failures "setup did not improve"
}
foreach corner {slow fast} {
  set hold [worst_slack -corner $corner -min]
  if {$hold < min($hold_before($corner), 10.0)} {
    lappend failures "hold at $corner fell to $hold ps from $hold_before($corner) ps"
  }
}
file delete $spef

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  exit 1
}
puts "PASS: slvt_swap"
