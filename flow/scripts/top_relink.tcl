# ==============================================================================
# top_relink.tcl    Final database read back against the current views
# ==============================================================================

source [file dirname [info script]]/top_setup.tcl

# The partition's views can be rewritten after the top was routed. When its
# pins are unchanged, the final DEF is read back with the current LEF, so that
# the database holds the partition as it now stands. A changed pin stops the
# stage, and the top must be rebuilt.
read_top_lefs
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

write_db $build/6_final.odb
