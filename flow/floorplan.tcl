# Floorplan

source flow/common.tcl
read_physical
read_libraries
read_verilog $out/synth.v
link_design $top_module
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
check_constraints

# Measure the synthesized cell area
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "floorplan: synthesized cell area %.1f um2 in %d instances" $cell_area [llength [$block getInsts]]]
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# Size the outline
if {$outline_from_area} {
  # Grow a 2:1 die in steps of four rows until the core holds the cells at the
  # target utilization.
  set die_height $height_step
  while {(2.0 * $die_height - 2.0 * $core_margin) * ($die_height - 2.0 * $core_margin) * $core_utilization < $cell_area} {
    set die_height [expr {$die_height + $height_step}]
  }
  set die_width [expr {2.0 * $die_height}]
} else {
  source flow/$level/outline.tcl
}
set core_area [expr {($die_width - 2.0 * $core_margin) * ($die_height - 2.0 * $core_margin)}]
puts [format "floorplan: die %.3f x %.3f um, core %.1f um2, utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * $cell_area / $core_area}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Remove the synthesis buffers
remove_buffers

# Insert taps where no macro waits
if {[llength $macro_lefs] == 0} {
  tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell
}

write_db $::env(OUT_DB)
