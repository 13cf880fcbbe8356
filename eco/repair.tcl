set eco_source move_pins
source eco/setup.tcl

# timing on extracted parasitics, rev B budgets
# The port budgets count from the register nearest the mean clock arrival, which eco/setup.tcl
# picked before the parasitics were read; they are taken again on the extracted design, as
# sign-off takes them, so the repair sees the port paths that sign-off sees.
extract_parasitics -for_timing
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# setup and hold repair; flops and the clock tree stay as they are
# Hold keeps the flow's margin of $hold_margin ps, as rev A's routed repair does: flat timing counts
# the port budgets from the mean clock arrival of the whole hierarchy, earlier than the top's own,
# and with no margin the candidate ports' registers missed hold there by up to 5.5 ps at FF.
global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# only new and resized cells are legalised
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
puts "cells added or resized by repair: [llength $changed]"
if {[llength $changed] > 0} {
  place_only $changed
}
global_route -end_incremental

if {[llength $changed] > 0} {
  detailed_route -output_drc $results/reports/repair_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  puts "router violations: [detailed_route_num_drvs]"
  extract_parasitics -for_timing
}
write_timing_summary $results/reports/repair_timing.txt

write_db $results/repair.odb
