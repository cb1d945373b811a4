# Global route

source flow/common.tcl
read_db $::env(IN_DB)
read_corner_libraries
read_constraints_after_tree $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source flow/wire_rc.tcl

# Take the tree's non-default rules off
# The router otherwise drops them one net at a time, each after another round
# of congestion iterations, which did not end in an hour on the partition.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route on the level's layers, clocks on M4 and M5
# The trees are built against clock wires estimated on M5. On M2 to M5 the
# late_seen registers' branch read 60 ps later than that, and setup on the
# routes read -204.2 ps; with clocks on M4 and M5, -153.1 ps (partition run 2).
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out/grt_congestion.rpt -verbose

# Repair on the routes' parasitics
# Setup on the routes of partition run 5 is set by weak drivers on long nets
# that the placement estimate judged short, such as an INVx1 behind a 33.7 fF
# net (138 ps at SS). The resizer reroutes the nets that it changes on the
# global-route parasitics, and the nets that legalization moves are rerouted
# after each repair. Setup repair keeps every buffer, since the tree and
# shift stages' hold buffers serve the other mode too.
# At 30 instead, the repair rounds of partition trial 6 added more
# buffers and slew misses than at 20 (189 against 119) and took five times
# as long, so two pins 1.1 ps over the limit after routing stay listed.
set slew_margin 20
set cap_margin 20
set setup_passes 6
estimate_parasitics -global_routing
file delete $out/grt_slack_before.txt
report_slack $out/grt_slack_before.txt slow max
report_slack $out/grt_slack_before.txt fast min
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -max_passes $setup_passes -skip_buffer_removal
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair what the reroute moved
# A net that the incremental route detours can leave its new repeater far
# from its loads: in the first build of this stage, wire16088 (BUFx16f) drove
# 54.4 fF to loads 60 um away, 661 ps of slew and 220 ps of wire at SS. The
# repair runs again on the new routes until none is over its limit.
# The rounds stop once the misses no longer fall: on partition run 7 they
# went 189, 201, and the third incremental route had not ended after 38
# minutes.
set last_misses -1
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set slew_misses [sta::max_slew_violation_count]
  set cap_misses [sta::max_capacitance_violation_count]
  puts "grt: round $round, $slew_misses slew and $cap_misses capacitance misses on the routes"
  if {$slew_misses + $cap_misses == 0 || ($last_misses >= 0 && $slew_misses + $cap_misses >= $last_misses)} {
    break
  }
  set last_misses [expr {$slew_misses + $cap_misses}]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}
check_placement -verbose

# Report the slack on the routes
estimate_parasitics -global_routing
file delete $out/grt_slack.txt
report_slack $out/grt_slack.txt slow max
report_slack $out/grt_slack.txt fast min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/grt_paths.rpt
report_design_area

global_connect
check_supply_pins
write_db $::env(OUT_DB)
