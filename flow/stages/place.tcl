source flow/common/setup.tcl
source flow/common/report.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# port buffers
# Each port of a partition meets a buffer of its own, so that the top sees one known load and
# drive at every pin.
if {[info exists buffer_ports] && $buffer_ports} {
  buffer_ports
}

# scan_en reaches every scan flop and clock gate; its port is under case analysis, so its buffer
# tree needs -case_ports
if {[info exists place_slew_margin]} {
  repair_design -case_ports -slew_margin $place_slew_margin
} else {
  repair_design -case_ports
}
detailed_placement

# spare cells stay where legalization put them
# Repair after the tree had moved cells of an any-hit spare cluster up to 25 um apart, which left
# a logic cell 29.99 um from its nearest whole cluster; FIRM keeps the placer and every later
# step from moving them.
set spare_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr spare_cells
  }
}
puts "spare cells: $spare_cells held FIRM once legalized"

estimate_parasitics -placement
repair_timing -setup
detailed_placement

# a failed check still leaves the database and reports for diagnosis, and fails the stage at the end
set placement_failed [catch {check_placement -verbose -report_file_name $results/reports/place_check.txt} placement_error]

estimate_parasitics -placement
report_stage

# timing under each budget the level is held to
foreach {label constraints} $report_sdcs {
  read_sdc $constraints
  report_checks -path_delay max -group_path_count 50 -format end > $results/reports/place${label}_ends.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $results/reports/place${label}_paths.txt
  report_failing_causes > $results/reports/place${label}_failing.txt
  report_stage $label
}

write_db $results/place.odb
write_def $results/place.def

if {$placement_failed} {
  error "check_placement: $placement_error"
}
