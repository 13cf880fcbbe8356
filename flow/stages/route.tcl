source flow/common/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]

detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

set violations [detailed_route_num_drvs]
set summary [open $results/reports/route_summary.txt w]
puts $summary "stage route"
puts $summary "router_violations $violations"
close $summary
puts "router violations: $violations"

write_db $results/route.odb
write_def $results/route.def
