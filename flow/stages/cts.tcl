set corners {slow fast}
source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/regions.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
# clock wires are estimated on M5, where the tree's trunks run, not by the platform's mean figure
set_wire_rc -clock -layer M5

# Levels that set clock_sink_slew build the tree to that slew at register clock pins, at the slow corner.
set tree_options {}
if {[info exists clock_sink_slew]} {
  lappend tree_options -max_sink_slew $clock_sink_slew
}
# spare flops are free while the tree is built, which stops on a dont_touch sink (ODB-0370), and
# dont_touch again after it, so that no repair sizes them
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend spare_flops $inst
  }
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew {*}$tree_options
foreach inst $spare_flops {
  $inst setDoNotTouch 1
}
puts "spare flops: [llength $spare_flops] free while the tree was built"

# clock buffers join the region of their registers before legalization
join_clock_buffers

# clock gates far from their driver
# The tree can hang a clock gate on a wide net near the root: the register port's gates in the
# south channel sat 49 um from the root buffer of reg_clk. Levels that set clock_gate_reach give
# each group of gates further than that from their driver a buffer of their own beside them.
if {[info exists clock_gate_reach]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far_gates {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set clock_pin [get_pins [get_full_name $gate]/CLK]
    set net [get_nets -of_objects $clock_pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set gate_location [[$block findInst [get_full_name $gate]] getLocation]
    set driver_location [[$block findInst [get_full_name [get_property $driver instance]]] getLocation]
    set distance [expr {(abs([lindex $gate_location 0] - [lindex $driver_location 0]) \
      + abs([lindex $gate_location 1] - [lindex $driver_location 1])) / double($dbu)}]
    if {$distance > $clock_gate_reach} {
      dict lappend far_gates [get_full_name $net] [list [get_full_name $clock_pin] $gate_location]
      puts [format "clock gates: [get_full_name $gate] is %.1f um from its driver" $distance]
    }
  }
  dict for {net gates} $far_gates {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach gate $gates {
      lassign $gate pin location
      lappend pins $pin
      incr x_sum [lindex $location 0]
      incr y_sum [lindex $location 1]
    }
    set x [expr {double($x_sum) / [llength $gates] / $dbu}]
    set y [expr {double($y_sum) / [llength $gates] / $dbu}]
    set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name clkgate_buf -net_name clkgate_net]

    # The tree builder balanced the gates' branch without this buffer, so it makes them late by its
    # own delay. Levels that set clock_gate_buffer_up hang it on the net before a leaf buffer, which
    # takes that stage back out.
    if {[info exists clock_gate_buffer_up] && $clock_gate_buffer_up} {
      set leaf_driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      set leaf_lib_cell [get_lib_cells -of_objects $leaf_driver]
      if {[llength $leaf_driver] == 1 && [get_property $leaf_lib_cell is_buffer]} {
        set upper_net [get_nets -of_objects [get_pins -of_objects $leaf_driver -filter "direction == input"]]
        set buffer_input [[$block findInst [get_full_name $buffer]] findITerm A]
        $buffer_input disconnect
        $buffer_input connect [$block findNet [get_full_name $upper_net]]
        puts "clock gates: the buffer of $net hangs on [get_full_name $upper_net], before [get_full_name $leaf_driver]"
      }
    }

    # the buffer joins its gates' region, which legalization would else push it out of
    set group [[$block findInst [get_full_name [get_property [get_pins [lindex $pins 0]] instance]]] getGroup]
    if {$group ne "NULL"} {
      $group addInst [$block findInst [get_full_name $buffer]]
    }
    puts "clock gates: [llength $gates] on $net get a buffer at [format {%.1f %.1f} $x $y] um"
  }
}

# delay before the partitions' clock pins
# The tree builder balances a partition's clk pin by one insertion delay from its timing model, and
# leaves the any-hit partition's registers, whose own tree is about 50 ps shorter than a bank's,
# ahead of the banks'. Levels that set partition_clock_delays put that many buffers, by master,
# right before each partition's clock pin.
if {[info exists partition_clock_delays]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_clock_delays $master]} {
      continue
    }
    set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
      error "[$inst getName] has [llength $clock_pin] clock pins"
    }
    set box [[$inst findITerm [get_property $clock_pin name]] getBBox]
    set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
      [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    set load $clock_pin
    for {set count 0} {$count < [dict get $partition_clock_delays $master]} {incr count} {
      set buffer [insert_buffer -buffer_cell $partition_clock_buffer -load_pins $load -location $location \
        -buffer_name clkdelay_buf -net_name clkdelay_net]
      set load [get_pins -of_objects $buffer -filter "direction == input"]
    }
    puts "partition clock: [dict get $partition_clock_delays $master] buffers before [get_full_name $clock_pin]"
  }
}

# slow clock nets
# A buffer of the tree that drives a wide net can leave a slow edge at the next stage, which then
# comes late by more than the tree's balance allowed for. Levels that set clock_net_slew give each
# buffer of the tree whose output slew at the slow corner is over it the largest buffer of
# clock_buffers, once.
if {[info exists clock_net_slew]} {
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set largest [lindex $clock_buffers 0]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master ni $clock_buffers || $master eq $largest} {
        continue
      }
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max_rise]
      if {$slew > $clock_net_slew} {
        puts [format "clock net %s: %s at %.1f ps of slew becomes %s" [$net getName] [$inst getName] $slew $largest]
        replace_cell [$inst getName] $largest
        incr resized
      }
    }
  }
  puts "clock nets: $resized buffers over $clock_net_slew ps of slew resized"
}

# the tree evened out once the gates' buffers and the partitions' delays are in
# Levels that set clock_tree_repair_skew have the tree tuned to that skew, judged by skew alone.
if {[info exists clock_tree_repair_skew]} {
  even_out_clock_trees $clock_tree_repair_skew
}

# budgets count from the tree from here on
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency > $results/reports/cts_latency_before_repair.txt
# a level may keep setup slack in hand that its own timing does not show
set setup_repair {-setup}
if {[info exists setup_margin]} {
  lappend setup_repair -setup_margin $setup_margin
}
repair_timing {*}$setup_repair
# hold cells: the platform bars the delay cells with its fractional drives, and hold repair needs them
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
join_new_gates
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
  report_failing_causes > $results/reports/cts${label}_failing.txt
  report_stage $label
}

write_db $results/cts.odb
write_def $results/cts.def

if {$placement_failed} {
  error "check_placement: $placement_error"
}
