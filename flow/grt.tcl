# Global route

source flow/common.tcl
read_db $::env(IN_DB)
read_corner_libraries
read_constraints_after_tree $::env(SDC_FILE)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl

# Take the tree's non-default rules off
# The router otherwise drops them one net at a time, each after another round
# of congestion iterations, which did not end in an hour on the partition.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route on the level's layers
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out/grt_congestion.rpt -verbose

# Repair on the routes' parasitics
# Wires read longer on the routes than on the placement estimate, so slew and
# hold are repaired again, and the nets that moved are routed again. Setup
# repair on these parasitics took over half an hour without finishing a pass
# on the partition, so it is left to the tree stage and the routed database.
estimate_parasitics -global_routing
file delete $out/grt_before_repair.txt
report_slack $out/grt_before_repair.txt slow max
report_slack $out/grt_before_repair.txt fast min
repair_design
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_buffers
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/grt_congestion.rpt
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
