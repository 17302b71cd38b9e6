# ==============================================================================
# bank_load.tcl    Libraries and settings shared by the bank stages
# ==============================================================================

set_thread_count $::env(BANK_THREADS)
set bank_dir $::env(BANK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner, LVT for mapping and SLVT for repair
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Reads the stage's input and the functional constraints, with scan enable
# left free so that shift paths are timed at the functional clock
proc bank_open {odb} {
  global bank_dir platform
  read_db $bank_dir/$odb
  set ::bank_scan_free 1
  read_sdc constraints/pge_bank.func.sdc

  # Scan enable only switches in shift mode, at a tenth of the clock, so its
  # setup is left out here while its hold and the shift paths stay timed
  set_false_path -setup -from [get_ports scan_en]
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_SL}
}
