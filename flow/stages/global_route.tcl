set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/regions.tcl
source flow/common/buffer_trees.tcl
source flow/common/net_layers.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
# the any-hit bus apart from the clock's layers (flow/common/net_layers.tcl)
bus_layer_range keep

global_route -congestion_report_file $results/reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage _before_repair

global_route -start_incremental

# ports wired straight to a gate
# Sign-off wants a buffer at every port. Repair buffers the top's long port nets, but left
# reg_rst_n wired straight to its gate and flop. Levels that set port_buffer give each such port
# a buffer beside it, in the region of its loads, before timing is repaired around it.
if {[info exists port_buffer]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set bare 0
    set groups {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells */[$master getName]] 0]
      if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
        set bare 1
      }
      set group [[$iterm getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr groups [$group getName]
      }
    }
    if {!$bare} {
      continue
    }
    set box [$port getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buf -net_name port_net]
    if {[dict size $groups] == 1} {
      [$block findGroup [lindex [dict keys $groups] 0]] addInst [$block findInst [get_full_name $buffer]]
    }
    puts "port buffer: [$port getName] gets [get_full_name $buffer]"
  }
}

# a level may keep setup slack in hand that its own timing does not show
set setup_repair {-setup}
if {[info exists setup_margin]} {
  lappend setup_repair -setup_margin $setup_margin
}
repair_timing {*}$setup_repair
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# slew behind the hold cells
# A hold cell is weak, and where it lands on a wide net such as scan_en its output slew passes the
# library's 320 ps limit; a repair of slew and load then buffers behind it, and hold is checked again.
# Case analysis holds scan_en constant, which hides the slew of its whole tree from repair while
# sign-off still judges it, so the case is lifted for this repair alone.
# Hold cells that this second hold repair adds are not repaired for slew; a level may ask for more
# rounds.
if {[info exists repair_after_hold] && $repair_after_hold} {
  set hold_rounds 1
  if {[info exists hold_slew_rounds]} {
    set hold_rounds $hold_slew_rounds
  }
  for {set round 0} {$round < $hold_rounds} {incr round} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $hold_cells
  }
}
join_new_gates
detailed_placement
# the nets behind the buffers that the repairs added, before they are routed
bus_layer_range keep
global_route -end_incremental

set placement_failed [catch {check_placement -verbose -report_file_name $results/reports/global_route_check.txt} placement_error]

estimate_parasitics -global_routing
report_stage
foreach {label constraints} $report_sdcs {
  read_sdc $constraints
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 50 -format end > $results/reports/global_route${label}_ends.txt
  report_checks -path_delay min -group_path_count 50 -format end > $results/reports/global_route${label}_hold_ends.txt
  report_failing_causes > $results/reports/global_route${label}_failing.txt
  report_stage $label
}

write_db $results/global_route.odb
write_def $results/global_route.def

if {$placement_failed} {
  error "check_placement: $placement_error"
}
