# ==============================================================================
# top_scan_swap.tcl    Plain flops to scan flops, clock gates to scan_en
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

read_db $build/3_pdn.odb
read_top_constraints

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# scan_replace crashes on this kit, so each DFFHQN is rebuilt as the SDFH of
# the same drive under its own name. SDFH has only QN, like DFFHQN, so the
# data polarity is unchanged and the chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} $master -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }

  set name   [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group  [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  $flop setOrient $orient
  $flop setOrigin {*}$origin
  $flop setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
puts "Swapped $swapped flops to SDFH"

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_en} {
    $enable disconnect
    $enable connect $scan_en
  }
  incr gates
}
puts "Clock gates on scan_en: $gates"

global_connect
save_stage 4_scan_swap
