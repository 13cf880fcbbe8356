# The fixed level from the spliced DEF: a router check, the final database, DEF, netlist,
# parasitics and GDS. The top's GDS merges the fixed partitions' GDS. The base's fill is kept as
# it was placed, since the fix changes no cell.
source eco/metalfix/layout/setup.tcl
source flow/common/final_views.tcl

# liberty of the slow corner, for the extraction's hand-over to the timer
foreach lib $corner_libs(SS) {
  read_liberty $lib
}
foreach partition $partitions {
  read_liberty $flow_dir/$partition/views/${partition}_slow.lib
}

read_level_lefs
read_def $results/spliced.def
load_block
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# router check of the whole level
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
detailed_route -check_only -output_drc $results/reports/finish_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]
set file [open $results/reports/finish_summary.txt w]
puts $file "router_violations $violations"
close $file
puts "router violations in the fixed level: $violations"

extract_parasitics -for_timing
write_final_views $results $platform_dir $partitions $flow_dir

# the flow's views stage reads the finished database by this name
file copy -force $results/final.odb $results/finish.odb

if {$violations > 0} {
  error "metal fix: $violations router violations in the fixed level"
}
