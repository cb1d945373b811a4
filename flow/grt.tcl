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

# No repair on the routes' parasitics
# In partition run 1b, slew and hold repair here with the incremental reroute
# of the nets that moved took setup from -171.6 to -298.4 ps (a 67 um net left
# on an INVx1), and setup repair took over half an hour without finishing a
# pass. The routed database is repaired by the eco stage instead.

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
