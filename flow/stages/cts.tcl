set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
# clock wires are estimated on M5, where the tree's trunks run, not by the platform's mean figure
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# budgets count from the tree from here on
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency > $results/reports/cts_latency_before_repair.txt
repair_timing -setup
# hold cells: the platform bars the delay cells with its fractional drives, and hold repair needs them
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

set placement_failed [catch {check_placement -verbose -report_file_name $results/reports/cts_check.txt} placement_error]

estimate_parasitics -placement
report_clock_latency > $results/reports/cts_latency.txt
report_clock_skew > $results/reports/cts_skew.txt
report_stage
foreach {label constraints} $report_sdcs {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 50 -format end > $results/reports/cts${label}_ends.txt
  report_checks -path_delay min -group_path_count 50 -format end > $results/reports/cts${label}_hold_ends.txt
  report_failing_paths > $results/reports/cts${label}_failing.txt
  report_stage $label
}

write_db $results/cts.odb
write_def $results/cts.def

if {$placement_failed} {
  error "check_placement: $placement_error"
}
