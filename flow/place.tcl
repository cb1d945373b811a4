# Global placement

source flow/common.tcl
read_db $::env(IN_DB)
read_libraries
read_constraints $::env(SDC_FILE)
# Allow the scan inputs, which are stitched after placement
check_constraints {*/SI}
set_dont_use $dont_use_cells
set_placement_rc

# Raise the target density above the utilization where the cells need it
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$cell_area / ([$core dx] * double([$core dy]))}]
set density [expr {max($place_density, $utilization + $density_margin)}]
puts [format "place: utilization %.1f%%, target density %.2f" [expr {100.0 * $utilization}] $density]

global_placement -density $density -timing_driven

write_db $::env(OUT_DB)
