# Clock tree and repair

source flow/common.tcl
read_db $::env(IN_DB)
read_corner_libraries
read_constraints $::env(SDC_FILE)
set_dont_use $dont_use_cells
set_placement_rc

# Build the trees
# Clock wires are estimated on M5, where the tree will be routed, in place
# of the platform's 51 ohm/um. The builder gets no insertion delay: its root
# delay buffers clocked the free registers 77 ps late to meet the gated ones,
# and 272 of the 366 failing endpoints on the global routes of partition run
# 5's repaired build run from a free register into a gated one.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load -no_insertion_delay
detailed_placement

# Restitch each chain in clock tree order, so that neighbours on a chain
# share a leaf and their QN to SI paths need little hold delay
source flow/scan_restitch.tcl

# Bring the port registers within the port skew limit of the mean arrival
# (flow/port_skew.tcl), before the port budgets are set from that mean
if {$port_skew_rounds > 0} {
  source flow/port_skew.tcl
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  port_skew_balance
}

# Time the ports from the mean arrival of the tree
read_constraints_after_tree $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1 > $out/cts_skew.rpt

# Repair setup, then hold at both corners
# Setup repair is held to a few passes, since the paths that miss most after
# the tree are the RTL's own. The hold buffers (HB cells) give more delay for
# their area than plain buffers, and only hold repair may use them.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_setup_passes
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack at both corners
report_clock_skew -digits 1 >> $out/cts_skew.rpt
file delete $out/cts_slack.txt
report_slack $out/cts_slack.txt slow max
report_slack $out/cts_slack.txt fast min
report_slack $out/cts_slack.txt slow min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $out/cts_paths.rpt
set latencies [::clock_arrival::latencies]
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    lappend times [expr {[dict get $corners slow] * 1e12}]
  }
  puts [format "tree: %-8s %5d sinks, insertion %.1f to %.1f ps at the slow corner" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
report_design_area

global_connect
check_supply_pins
write_db $::env(OUT_DB)
