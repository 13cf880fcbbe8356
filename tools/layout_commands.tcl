# The layout tool's own commands, each behind a procedure of the project's, so that the flow's
# stages, the ECO and the checks keep to OpenROAD's commands and to these names. A move to
# another layout tool rewrites this file alone. flow/common/libraries.tcl sources it.

# tracks aligned with the cells' pins (floorplan stage)
proc align_routing_tracks {} {
  align_tracks
}

# the clock trees evened out to max_skew, rounds judged by skew alone (cts stage)
proc even_out_clock_trees {max_skew} {
  repair_clock_tree -max_skew $max_skew -judge_by skew
}

# setup and hold repaired on a routed design, rerouting what changes (finish stage); -skip_design
# leaves slew and capacitance to the repairs before routing
proc repair_routed_design {setup_margin hold_margin args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin {*}$args
}

# failing paths by register, with the part that logic, wire or skew takes (reports of stages);
# the arguments are the report's redirection, "> file"
proc report_failing_causes {args} {
  report_failing_paths {*}$args
}

# a layer range for the named nets, or none again (layers "")
proc route_nets_on_layers {names layers} {
  if {$layers eq ""} {
    set_net_routing -reset [get_nets $names]
  } else {
    set_net_routing -layers $layers [get_nets $names]
  }
}

# the GDS of a level: the cells' layouts, the partitions' GDS as blocks, the register files empty
proc write_level_gds {layer_map cell_gds empty_cells blocks path} {
  write_gds -tech $layer_map -cells $cell_gds -allow_empty $empty_cells -blocks $blocks $path
}
