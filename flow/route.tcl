# Detailed route

source flow/common.tcl
read_db $::env(IN_DB)
# Twelve threads, pinned so that runs repeat
set_thread_count 12
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# Stop after the router's default number of passes
set route_iterations 64
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# Check antennas, which the kit's LEF gives no rules for
check_antennas -report_file $out/route_antenna.rpt

# Keep the database when violations are left, so that sign-off can list them
write_db $::env(OUT_DB)
