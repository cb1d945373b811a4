# Partition views at one corner

source flow/common.tcl
source flow/slvt.tcl
set corner $::env(CORNER)
read_db $::env(IN_DB)
foreach lib [concat [set ${corner}_libs] [set slvt_${corner}_libs] $macro_libs] {
  read_liberty $lib
}

# Time the model without the ports' driving cells
# write_timing_model would count a driving cell into every arc, so the
# set_driving_cell lines are dropped from a copy of the SDC.
set source [open $::env(SDC_FILE)]
set copy [open $out/views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_constraints_after_tree $out/views.sdc
read_spef $out/$top_module.spef

# Write the model of this corner
file mkdir $out/views
write_timing_model -library_name ${top_module}_$corner $out/views/${top_module}_$corner.lib

# Write the abstract and the netlist once
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$top_module.lef
  set fillers {}
  foreach cell $filler_cells {
    foreach tag $vt_tags {
      lappend fillers [regsub {_R$} $cell _$tag]
    }
  }
  write_verilog -remove_cells [concat $fillers $tap_cell] $out/views/$top_module.v
  file copy -force $out/$top_module.spef $out/views/$top_module.spef
}
