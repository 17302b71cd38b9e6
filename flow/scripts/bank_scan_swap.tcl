# ==============================================================================
# bank_scan_swap.tcl    Scan flops in place of plain flops
# ==============================================================================

source flow/scripts/bank_load.tcl
bank_open 2_2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# DFFHQN and SDFH differ in their pins, so swapMaster refuses them: each flop
# is rebuilt under its own name with the same nets, and SE on scan enable.
# SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  $inst rename ${name}_plain
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_enable} {
    $test disconnect
    $test connect $scan_enable
  }
  incr gates
}

# ------------------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------------------

# The RTL ties scan_out low. Its drivers are removed here, and any cell left
# driving nothing, so the stitch can drive each port from its chain.
set dead {}
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      lappend dead [[$iterm getInst] getName]
    }
  }
}
while {[llength $dead]} {
  set inst [$block findInst [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$inst eq "NULL"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { set used 1 }
  }
  if {$used} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lappend dead [[$driver getInst] getName] }
      }
    }
  }
  odb::dbInst_destroy $inst
}

global_connect

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} { incr plain }
}
set report [open $bank_dir/reports/scan_swap.txt w]
puts $report "swapped flops      $swapped"
puts $report "plain flops left   $plain"
puts $report "clock gates on SE  $gates"
close $report
if {$plain} { error "$plain plain flops left after the swap" }

write_db $bank_dir/2_3_scan.odb
