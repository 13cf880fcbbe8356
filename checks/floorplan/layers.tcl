source checks/floorplan/load.tcl
source checks/floorplan/routes.tcl

# The specification's routing layers: partitions M1 to M6, the top M1 to M7; M8 and M9 carry
# power alone.
set top_signal_layer [expr {$level eq "hitbuf" ? "M7" : "M6"}]
set top_supply_layer [expr {$level eq "hitbuf" ? "M9" : "M6"}]
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}
set signal_limit [layer_number $top_signal_layer]
set supply_limit [layer_number $top_supply_layer]

# the flow's settings
figure "lowest routing layer setting" $min_routing_layer ">= M1" [expr {[layer_number $min_routing_layer] >= 1}]
figure "highest routing layer setting" $max_routing_layer "<= $top_signal_layer" \
  [expr {[layer_number $max_routing_layer] >= 1 && [layer_number $max_routing_layer] <= $signal_limit}]

# pins
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
      if {[layer_number [[$box getTechLayer] getName]] > $limit} {
        incr high_pins
      }
    }
  }
}
figure "pins above their layer" $high_pins "= 0" [expr {$high_pins == 0}]

# supply wiring
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[layer_number $layer] > $supply_limit} {
        incr high_supply
      }
    }
  }
}
figure "supply shapes above $top_supply_layer" $high_supply "= 0" [expr {$high_supply == 0}]

# signal wiring
set high_signal 0
set signal_shapes 0
proc count_signal_shape {shape} {
  incr ::signal_shapes
  if {[layer_number [lindex $shape 0]] > $::signal_limit} {
    incr ::high_signal
  }
}
for_each_route_shape $def_file count_signal_shape
figure "signal wire shapes read" $signal_shapes ">= 0" 1
figure "signal wire shapes above $top_signal_layer" $high_signal "= 0" [expr {$high_signal == 0}]
finish
