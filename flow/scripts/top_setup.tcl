# ==============================================================================
# top_setup.tcl    Views and settings shared by the top's stages
# ==============================================================================

set_thread_count 4

set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(TOP_BUILD)
set abstract  $::env(TOP_ABSTRACT)
set sdc_func  $::env(TOP_SDC)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------

# LVT is the cell set of synthesis. SLVT is loaded but kept out of use until
# timing repair decides where it pays.
set vts {LVT SLVT}
foreach vt $vts {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $abstract/pge_bank_slow.lib

proc read_top_lefs {} {
  global platform abstract
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $abstract/pge_bank.lef
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

proc read_top_constraints {} {
  global platform sdc_func
  read_sdc $sdc_func

  # Leave scan_en free in the flow, so that its net is buffered like any
  # other and shift paths are seen by repair. Sign-off holds it per mode.
  unset_case_analysis [get_ports scan_en]

  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5

  # The platform gives the power layers no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

  set_dont_use [get_lib_cells {*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}]
}

proc save_stage {name} {
  global build
  # Buffers added by repair join the supply nets
  global_connect
  write_db $build/$name.odb
}
