set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
# clock wires are estimated on M5, where the tree's trunks run, not by the platform's mean figure
set_wire_rc -clock -layer M5

# register file clocks
# The tree builder would put the register files on a tree of their own, clocked well before the
# flops. Their clock pins are taken off for the build and hung on the register tree after it.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# each register file clock pin joins the leaf net of the nearest scan flop whose clock is not gated
proc clock_driver_master {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      return [[[$pin getInst] getMaster] getName]
    }
  }
  return ""
}
set flop_clocks {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [clock_driver_master [$inst findITerm CLK]]]} {
    set box [$inst getBBox]
    lappend flop_clocks [list [$inst findITerm CLK] [$box xMin] [$box yMin]]
  }
}
foreach iterm $macro_clocks {
  set pin_box [$iterm getBBox]
  set best_distance -1
  foreach flop $flop_clocks {
    lassign $flop clock_pin x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set nearest $clock_pin
    }
  }
  $iterm connect [$nearest getNet]
}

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
