# Detailed route

source flow/common.tcl
read_db $::env(IN_DB)
set_routing_layers -signal M2-$max_routing_layer -clock M2-$max_routing_layer

detailed_route -output_drc $out/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations left"
if {$violations > 0} {
  error "detailed routing left $violations violations"
}

write_db $::env(OUT_DB)
