# ASAP7 platform files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Libraries at the slow corner, LVT first
set vt_tags {L R}
set slow_libs {}
foreach vt {LVT RVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set slow_flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Libraries at the fast and typical corners
foreach {corner tag} {fast FF typical TT} {
  set ${corner}_libs {}
  foreach vt {LVT RVT} {
    lappend ${corner}_libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set rcx_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach tag $vt_tags {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set bank_lef $lef_dir/fakeram_256x128.lef
set bank_lib $lib_dir/fakeram_256x128.lib

# Cells kept out of repair
# The x4 flops (Q output) and the asynchronous and negative-edge flops have
# no SDFH twin, so they are barred to let every flop take a scan swap.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQNx*_ASAP7* DFFASRHQNx1_ASAP7*
  DHLx*_ASAP7* DLLx*_ASAP7*
}

# Cells kept out of mapping
set synth_dont_use_cells [concat $dont_use_cells SDF* ICG*]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set scan_flop SDFHx1_ASAP7_75t_R
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx1_ASAP7_75t_R
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
