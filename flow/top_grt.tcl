# Top global route

source flow/common.tcl
read_db $::env(IN_DB)

# Read both corners with the partition's own view at each
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_fast_libs] {
  read_liberty -corner fast $lib
}
read_constraints_after_tree $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Take the tree's non-default rules off
# With them the router drops one rule at a time, each after another round of
# congestion iterations, as on the partition.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route on M2 to M7
# Above the banks and the partitions M6 is the only free horizontal layer,
# so M6 and M7 keep all their tracks. M2 to M5 are derated by 0.15, half the
# partition's figure, since with 0.3 the log's buses east of the bank row
# were still over after 16 congestion passes. Clock nets take M5 to M7, as the
# tree was built for. Routed low, the long clk_apb and clk_log feeds lost up
# to 400 ps of skew.
set_routing_layers -signal M2-$max_routing_layer -clock M5-$max_routing_layer
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-$max_routing_layer 0.0
global_route -congestion_report_file $out/grt_congestion.rpt -verbose

# Report the slack on the routes
estimate_parasitics -global_routing
file delete $out/grt_slack.txt
report_slack $out/grt_slack.txt slow max
report_slack $out/grt_slack.txt fast min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/grt_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $out/grt_paths.rpt
report_design_area

write_db $::env(OUT_DB)
