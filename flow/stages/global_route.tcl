set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/regions.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

global_route -congestion_report_file $results/reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage _before_repair

global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# slew behind the hold cells
# A hold cell is weak, and where it lands on a wide net such as scan_en its output slew passes the
# library's 320 ps limit; a repair of slew and load then buffers behind it, and hold is checked again.
# Case analysis holds scan_en constant, which hides the slew of its whole tree from repair while
# sign-off still judges it, so the case is lifted for this repair alone.
if {[info exists repair_after_hold] && $repair_after_hold} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
}
join_new_gates
detailed_placement
global_route -end_incremental

set placement_failed [catch {check_placement -verbose -report_file_name $results/reports/global_route_check.txt} placement_error]

estimate_parasitics -global_routing
report_stage
foreach {label constraints} $report_sdcs {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 50 -format end > $results/reports/global_route${label}_ends.txt
  report_checks -path_delay min -group_path_count 50 -format end > $results/reports/global_route${label}_hold_ends.txt
  report_failing_paths > $results/reports/global_route${label}_failing.txt
  report_stage $label
}

write_db $results/global_route.odb
write_def $results/global_route.def

if {$placement_failed} {
  error "check_placement: $placement_error"
}
