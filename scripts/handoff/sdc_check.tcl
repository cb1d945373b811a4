# Written constraints read back

source flow/common.tcl
source scripts/handoff/slack.tcl
set_thread_count 4
read_db $::env(IN_DB)
read_libraries
source flow/slvt.tcl
foreach lib $slvt_slow_libs {
  read_liberty $lib
}
set parasitics $::env(HANDOFF_DIR)/$::env(LEVEL).spef
set sdc $::env(HANDOFF_DIR)/$::env(LEVEL).$::env(MODE).sdc
if {[info exists ::env(SDC_CHECK)]} {
  set sdc $::env(SDC_CHECK)
}

# Read the written SDC as integration will, with no tree flag
read_spef $parasitics
read_constraints $sdc
read_spef $parasitics
source scripts/handoff/annotation.tcl

# Compare the slack with that under the committed SDC
set record [open $::env(WORK_DIR)/$::env(MODE).slack]
set expected [split [string trim [read $record]] "\n"]
close $record
set found [slack_figures]
set misses 0
foreach want $expected have $found {
  if {$want != $have} {
    puts "MISS $sdc: $have, against $want under the committed SDC"
    incr misses
  }
}
if {$misses > 0} {
  error "$sdc does not time as the committed SDC"
}
puts "sdc check: $sdc times as the committed SDC ([join $found {, }])"
