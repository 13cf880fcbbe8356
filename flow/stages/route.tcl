source flow/common/setup.tcl
source flow/common/buffer_trees.tcl
source flow/common/net_layers.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_propagated_clock [all_clocks]

# no vias on the register files' pins
# A via on an M4 pin spreads its landing past the pin's inner edge, into spacing with the macro's
# own M4 obstruction and supply bars, which stand 0.076 and 0.024 um from it. M5 is blocked over
# the pin column, so each pin is entered in M4 from outside and the via up stands clear of it.
# Levels that set no pin_via_layer (the top) skip this.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![info exists pin_via_layer] || ![$master isBlock] || [$master getName] in $partitions} {
    continue
  }
  set via_layer [[ord::get_db_tech] findLayer $pin_via_layer]
  set clearance [expr {round($pin_via_clearance * $dbu)}]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  odb::dbObstruction_create $block $via_layer [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
    [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}

detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# the any-hit bus's layer range, once it is routed
# Rev B's ECO starts from this database, and its router routes again every net whose wires leave
# the net's range, its ways into pins included. In a trial that kept a range on every clock net,
# the ECO routed 14 clock nets again.
bus_layer_range drop

set violations [detailed_route_num_drvs]
set summary [open $results/reports/route_summary.txt w]
puts $summary "stage route"
puts $summary "router_violations $violations"
close $summary
puts "router violations: $violations"

write_db $results/route.odb
write_def $results/route.def
