# ==============================================================================
# top_relink.tcl    Final database read back against the current views
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

# The partition's views can be rewritten after the top was routed. When its
# pins are unchanged, the final DEF is read back with the current LEF, so that
# the database holds the partition as it now stands. A changed pin stops the
# stage, and the top must be rebuilt. The final stage's Vt swaps are
# applied here, since its DEF is written before them.
read_top_lefs
read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The timer checks a swap against both cells' Liberty, so the RVT twins of
# the final stage's hold swaps need theirs
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]] 0]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_def $build/6_final.def

set master [[ord::get_db] findMaster pge_bank]
set stream [open $build/6_final.pins]
set expected [read $stream]
close $stream
set found {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [$mterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {[lsort $found] ne [lsort $expected]} {
  error "the partition's pins changed since routing"
}

# Vt swaps of the final stage, made after its DEF was written
set block [ord::get_db_block]
set stream [open $build/6_final.swaps]
set swaps [split [string trim [read $stream]] "\n"]
close $stream
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set swap_master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $swap_master eq "NULL"} {
    error "swap $line: no such instance or master"
  }
  $inst swapMaster $swap_master
}
puts "Swaps applied: [llength $swaps]"

write_db $build/6_final.odb
write_def $build/6_final.def
