set eco_source move_pins
source eco/setup.tcl

# timing on extracted parasitics, rev B budgets
extract_parasitics -for_timing
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# setup and hold repair; flops and the clock tree stay as they are
# Hold is repaired to zero slack, not to the flow's margin of $hold_margin ps. The routed rev A top
# meets hold by 4.3 ps, and the margin would put hold cells all over the top, against the
# ECO's limit on cells added.
global_route -start_incremental
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0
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
