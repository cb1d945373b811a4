# Constraints of one mode after the tree

source flow/common.tcl
source scripts/handoff/slack.tcl
set_thread_count 4
set handoff $::env(HANDOFF_DIR)
read_db $::env(IN_DB)
read_libraries
source flow/slvt.tcl
foreach lib $slvt_slow_libs {
  read_liberty $lib
}

# Read the parasitics before the constraints
# The port budgets then count from the mean arrival on the routes, and the
# register that each budget refers to is picked on them. The SPEF is read
# again after the SDC, since a load set after it is timed wrongly.
read_spef $handoff/$top_module.spef
read_constraints_after_tree constraints/$::env(LEVEL).$::env(MODE).sdc
read_spef $::env(HANDOFF_DIR)/$::env(LEVEL).spef
source scripts/handoff/annotation.tcl

# Write the constraints as read
# The names come from the environment, since the SDC's own variables can
# shadow the script's (the top's functional SDC sets mode).
set target $::env(HANDOFF_DIR)/$::env(LEVEL).$::env(MODE).sdc
write_sdc -no_timestamp -digits 4 $target
puts "constraints: wrote $target"

# Record the slack under the committed constraints
set record [open $::env(WORK_DIR)/$::env(MODE).slack w]
puts $record [join [slack_figures] "\n"]
close $record
