set eco_source repair
source eco/setup.tcl
source flow/common/report.tcl
source flow/common/final_views.tcl
set stage eco_finish

# fill, as the flow's finish stage lays it
set fill_cells {}
foreach flavor {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_cells
global_connect

# router check after fill
detailed_route -check_only -output_drc $results/reports/finish_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
set violations [detailed_route_num_drvs]

extract_parasitics -for_timing
report_stage
write_timing_summary $results/reports/finish_timing.txt
report_checks -path_delay max -group_path_count 50 -format end > $results/reports/finish_ends.txt
report_checks -path_delay min -group_path_count 50 -format end > $results/reports/finish_hold_ends.txt
report_checks -path_delay max -through [get_ports {ah_*}] > $results/reports/finish_any_hit_setup.txt
report_checks -path_delay min -through [get_ports {ah_*}] > $results/reports/finish_any_hit_hold.txt
report_checks -path_delay max -through [get_ports {cand*}] > $results/reports/finish_candidate_setup.txt

# cells added and moved against the start, fill and taps aside
# The specification allows 3% of the top's instances.
set start {}
set listing [open $results/start_cells.tsv]
while {[gets $listing line] >= 0} {
  lassign [split $line \t] name master x y orient
  dict set start $name [list $master $x $y $orient]
}
close $listing
set start_cells 0
dict for {name entry} $start {
  set master [lindex $entry 0]
  if {![string match TAPCELL* $master] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    incr start_cells
  }
}
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  if {[is_physical $inst]} {
    continue
  }
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set removed 0
dict for {name entry} $start {
  if {![dict exists $present $name] && ![string match TAPCELL* [lindex $entry 0]]} {
    incr removed
  }
}
set limit [expr {int(0.03 * $start_cells)}]
set summary [open $results/reports/eco_summary.txt w]
puts $summary "start_cells $start_cells"
puts $summary "cells_added $added"
puts $summary "cells_moved $moved"
puts $summary "cells_resized $resized"
puts $summary "cells_removed $removed"
puts $summary "added_and_moved [expr {$added + $moved}]"
puts $summary "limit $limit"
puts $summary "router_violations $violations"
close $summary

write_final_views $results $platform_dir $partitions

# the partitions' GDS that the final GDS merges, for the ECO's checks against rev A
set manifest [open $results/reports/inputs.sha256 a]
foreach partition $partitions {
  puts $manifest [exec sha256sum build/flow/$partition/final.gds]
}
close $manifest

if {$added + $moved > $limit} {
  error "ECO: [expr {$added + $moved}] cells added and moved, over 3% of $start_cells ($limit)"
}
if {$violations > 0} {
  error "ECO: $violations router violations"
}
