# Partition abstract

source flow/common.tcl
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
read_db $::env(IN_DB)
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}

# Time the model without the ports' driving cells
# write_timing_model would count a driving cell into every arc, so the
# set_driving_cell lines are dropped from a copy of the SDC.
set source [open $::env(SDC_FILE)]
set copy [open $out/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_constraints $out/abstract_$corner.sdc
set_placement_rc
estimate_parasitics -placement

# Write one corner's model a session, and the abstract once
write_timing_model -library_name ${top_module}_$corner $out/${top_module}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
}
