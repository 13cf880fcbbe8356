source flow/common/libraries.tcl
source flow/settings/hitbuf.tcl
set results $::env(ECO_DIR)
set_thread_count $::env(THREADS)

# rev B budgets on the candidate and response ports
set eco_sdc constraints/hitbuf_revb.sdc

# liberty, both corners
set partition_files {}
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs([dict get {slow SS fast FF} $corner]) {
    read_liberty -corner $corner $lib
  }
  foreach partition $partitions {
    set view build/flow/$partition/views/${partition}_$corner.lib
    read_liberty -corner $corner $view
    lappend partition_files $view
  }
}

# design and constraints
# The tree is built, so the port budgets count from the registers' mean clock arrival.
read_db $results/$eco_source.odb
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_layout
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# inputs of each stage by content, for the ECO's checks against rev A
set manifest [open $results/reports/inputs.sha256 a]
puts $manifest [exec sha256sum $results/$eco_source.odb $eco_sdc {*}$partition_files]
close $manifest

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 0
  }
  set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]}]
}

proc is_physical {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

# only the given cells may move in legalisation
proc place_only {names} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc write_timing_summary {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out [format "%s setup_wns_ps %.1f" $corner [worst_slack -max -corner $corner]]
    puts $out [format "%s setup_tns_ps %.1f" $corner [total_negative_slack -max -corner $corner]]
    puts $out [format "%s hold_wns_ps %.1f" $corner [worst_slack -min -corner $corner]]
    puts $out [format "%s hold_tns_ps %.1f" $corner [total_negative_slack -min -corner $corner]]
  }
  close $out
}
