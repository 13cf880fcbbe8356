# Report of the register files' gated clocks on a level's finished layout, at the slow corner:
# for each macro clock pin its gate, the buffers between, the clock arrival at the gate and at
# the pin, the pin's slew, and the setup slack at the gate's enable. It reads and reports; the
# sign-off timing judges the enables and the clock slews.
set corners {slow}
source flow/common/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing

puts [format "%-50s %-4s %-18s %7s %9s %9s %8s %9s" macro pin gate buffers "gate (ps)" "pin (ps)" "slew" "enable"]
set worst_slack ""
set worst_slew 0
foreach macro [get_cells -hierarchical -filter "is_memory"] {
  foreach pin [get_pins -of_objects $macro -filter "name =~ *clk"] {
    # walk up through the tree's buffers to the gate
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_property $driver instance]
    set buffers 0
    while {[get_property [get_cells $cell] is_buffer]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      set cell [get_property $driver instance]
      incr buffers
    }
    set gate_clock [get_pins -of_objects $cell -filter "name == CLK"]
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    if {[llength $enable] != 1 || [llength $gate_clock] != 1} {
      error "[get_full_name $pin] is not driven through a clock gate"
    }
    set slack [get_property [find_timing_paths -to $enable -path_delay max] slack]
    set slew [get_property $pin slew_max_rise]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    puts [format "%-50s %-4s %-18s %7d %9.1f %9.1f %8.1f %9.1f" [get_full_name $macro] [get_property $pin name] \
      [get_property [get_cells $cell] ref_name] $buffers [get_property $gate_clock arrival_max_rise] \
      [get_property $pin arrival_max_rise] $slew $slack]
  }
}
puts [format "worst gate enable slack %.1f ps, worst macro clock pin slew %.1f ps, slow corner" $worst_slack $worst_slew]
