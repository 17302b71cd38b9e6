# ==============================================================================
# top_views.tcl    LEF, Liberty, netlist and SPEF views of the top
# ==============================================================================

set threads [expr {[info exists ::env(ABSTRACT_THREADS)] ? $::env(ABSTRACT_THREADS) : 4}]
set_thread_count $threads

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(ABSTRACT_CORNER)
set output   $::env(ABSTRACT_DIR)
file mkdir $output

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

if {$corner eq "lef"} {
  read_db $::env(ABSTRACT_DB)
  write_abstract_lef -bloat_occupied_layers $output/[[ord::get_db_block] getName].lef
  exit
}

# ------------------------------------------------------------------------------
# Libraries, one corner a session
# ------------------------------------------------------------------------------

# With several corners loaded, every view would get the slow clock-to-output.
set process [dict get {slow SS fast FF typical TT} $corner]
# RVT holds the final stage's hold swaps. The kit has a later SIMPLE RVT
# library at FF beside the 2021 one that sign-off reads.
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The partitions are timed through their own views of the same corner
read_liberty $::env(ABSTRACT_PARTITION_VIEWS)/pge_bank_$corner.lib

# The relink stage builds the database from the final DEF, and some of its
# net names no longer match the final stage's SPEF (STA-1650). The timing
# views are therefore made from the final stage's netlist, written in the
# same session as that SPEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(ABSTRACT_PARTITION_VIEWS)/pge_bank.lef
read_verilog $::env(ABSTRACT_NETLIST)
set design pge_top
link_design $design

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The final stage's extraction, as sign-off reads it
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints without port drivers
# ------------------------------------------------------------------------------

# write_timing_model folds a port's driving cell into every arc from it, the
# clock's too, so the views are written from a copy of the SDC without them.
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept {}
set continued 0
foreach line $lines {
  if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
    set continued [string match {*\\} $line]
    continue
  }
  lappend kept $line
}
set copy $output/${design}_$corner.sdc
set sink [open $copy w]
puts $sink [join $kept "\n"]
close $sink

# Scan enable is left free, so that the view keeps the scan ports' arcs for
# the shift mode
read_sdc $copy
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib

if {$corner eq "typical"} {
  write_verilog -remove_cells {FILLER* TAPCELL*} $output/$design.v
  file copy -force $::env(ABSTRACT_SPEF) $output/$design.spef
}
