# Partition abstract

source flow/common.tcl
read_db $::env(IN_DB)
read_libraries

# Time the model without the ports' driving cells
# write_timing_model would count a driving cell into every arc, so the
# set_driving_cell lines are dropped from a copy of the SDC.
set source [open $::env(SDC_FILE)]
set copy [open $out/abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_constraints $out/abstract.sdc
set_placement_rc
estimate_parasitics -placement

write_timing_model -library_name ${top_module}_slow $out/${top_module}_slow.lib
write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
