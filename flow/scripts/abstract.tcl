# ==============================================================================
# abstract.tcl    LEF, Liberty, netlist and SPEF views of a block
# ==============================================================================

set threads [expr {[info exists ::env(ABSTRACT_THREADS)] ? $::env(ABSTRACT_THREADS) : 4}]
set_thread_count $threads

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(ABSTRACT_CORNER)
set output   $::env(ABSTRACT_DIR)
file mkdir $output

# ------------------------------------------------------------------------------
# Libraries, one corner a session
# ------------------------------------------------------------------------------

# With several corners loaded, every view would get the slow clock-to-output.
set process [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# The SRAMs have a typical view only, which the block's SDC derates.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(ABSTRACT_DB)
set block  [ord::get_db_block]
set design [$block getName]

# A routed database has its clock tree, and is extracted. A placed one is
# timed with ideal clocks and placement estimates.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output/${design}_$corner.spef
  # Extraction alone leaves the timer without wire parasitics, and the first
  # views came out with about 140 ps too little clock-to-output.
  read_spef $output/${design}_$corner.spef
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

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
# the top's shift mode
set ::bank_scan_free 1
read_sdc $copy

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name ${design}_$corner $output/${design}_$corner.lib

if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $output/$design.lef
  if {$routed} {
    write_verilog -remove_cells {FILLER* TAPCELL*} $output/$design.v
  }
}
