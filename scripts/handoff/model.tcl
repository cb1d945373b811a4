# Timing model at one corner

source flow/common.tcl
set_thread_count 4
set corner $::env(CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(WORK_DIR)
read_db $::env(IN_DB)

# Read the cells and macros of this corner
# The banks have a typical view only, which serves at every corner under
# the SDC's 10% derate on them.
source flow/slvt.tcl
set libraries [concat [set ${corner}_libs] [set slvt_${corner}_libs]]
if {[info exists partition_master]} {
  lappend libraries $bank_lib $partition_dir/${partition_master}_$corner.lib
}
foreach lib $libraries {
  if {![file exists $lib]} {
    error "no library $lib"
  }
  read_liberty $lib
}

# Drop the ports' driving cells from a copy of the SDC
# write_timing_model would count a driving cell into every arc. Each corner
# has its own copy, since the corners' sessions can run at the same time.
set model_sdc $work/model_$corner.sdc
set source [open $::env(SDC_FILE)]
set copy [open $model_sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
  } else {
    puts $copy $line
  }
}
close $source
close $copy
puts "model: $dropped set_driving_cell lines left out of $::env(SDC_FILE)"

# Read the parasitics before the constraints
# The port budgets then count from the mean arrival on the routes. The SPEF
# is read again after the SDC, since a load set after it is timed wrongly.
read_spef $handoff/$top_module.spef
read_constraints_after_tree $model_sdc
read_spef $::env(HANDOFF_DIR)/$::env(LEVEL).spef
source scripts/handoff/annotation.tcl

# Write the model
# The names come from the environment, since the SDC's own variables can
# shadow the script's (the top's functional SDC sets mode).
set model $::env(LEVEL)_$::env(CORNER)
write_timing_model -library_name $model $::env(HANDOFF_DIR)/$model.lib
puts "model: wrote $::env(HANDOFF_DIR)/$model.lib"
