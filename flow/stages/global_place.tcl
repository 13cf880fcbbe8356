source flow/common/setup.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_placement_padding -global -left 0 -right 0

# padding of wide gates
# Levels that set padded_masters give those gates free sites on both sides, so that a dense read
# mux spreads and leaves room for its wires.
if {[info exists padded_masters]} {
  set padded {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $padded_masters {
        if {[string match $pattern [$master getName]]} {
          lappend padded [$master getName]
          break
        }
      }
    }
  }
  set_placement_padding -masters $padded -left $padding_sites -right $padding_sites
  puts "padding: [llength $padded] masters, $padding_sites sites each side"
}

# landing checks
source flow/common/checks.tcl
# the constraints that the stage runs on are read last, so they stay in force
set checked_sdcs {}
foreach constraints [dict values $report_sdcs] {
  if {$constraints ne $sdc} {
    lappend checked_sdcs $constraints
  }
}
lappend checked_sdcs $sdc
check_constraints_match $checked_sdcs
check_supplies_connected
check_macros_legal

global_placement -timing_driven {*}$place_options -density $place_density

# every endpoint and port is constrained, or the stage fails
with_output_to_variable setup_gaps {check_setup -verbose}
if {[string trim $setup_gaps] ne ""} {
  puts $setup_gaps
  error "check_setup: the constraints leave gaps"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_db $results/global_place.odb
write_def $results/global_place.def
