# Top detailed route

source flow/common.tcl
read_db $::env(IN_DB)

# Route on 14 threads
# Nothing else runs beside the top's detailed route, and the count stays
# fixed, so that the result repeats.
set_thread_count 14

set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

# Stop after the router's default number of passes
set route_iterations 64
detailed_route -output_drc $out/route_drc.rpt -verbose 1 -droute_end_iter $route_iterations
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"

# Keep the database when violations are left, so that sign-off can list them
# It is written ahead of the antenna check, which can take half an hour on
# a net of several thousand pins.
write_db $::env(OUT_DB)

# Check antennas, which the kit's LEF gives no rules for
check_antennas -report_file $out/route_antenna.rpt
