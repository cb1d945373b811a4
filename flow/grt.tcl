# Global route

source flow/common.tcl
read_db $::env(IN_DB)
read_corner_libraries
read_constraints_after_tree $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Route on the level's layers
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out/grt_congestion.rpt -verbose

# Report the slack on the routes
estimate_parasitics -global_routing
file delete $out/grt_slack.txt
report_slack $out/grt_slack.txt slow max
report_slack $out/grt_slack.txt fast min
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 > $out/grt_paths.rpt
report_design_area

write_db $::env(OUT_DB)
