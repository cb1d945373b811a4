# The kit's SLVT cells
# Only the swap stage (flow/vt_swap.tcl) places them, on routed setup paths
# whose cells are LVT already. Every later reader of a database or netlist
# of either level reads these files as well.
set slvt_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
set slvt_gds $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds
foreach {corner tag} {slow SS fast FF typical TT} {
  set slvt_${corner}_libs [list \
    $lib_dir/asap7sc7p5t_AO_SLVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_SLVT_${tag}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_${tag}_nldm_211120.lib.gz]
}
