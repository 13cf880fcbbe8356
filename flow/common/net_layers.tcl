# layer range of the any-hit bus, for levels that set bus_ports and bus_layers
# keep puts the ports' nets and their buffer chains on bus_layers, and drop takes the range off.
proc bus_layer_range {action} {
  if {![info exists ::bus_ports]} {
    return
  }
  switch $action {
    keep {
      set layers $::bus_layers
    }
    drop {
      set layers ""
    }
    default {
      error "bus_layer_range: keep or drop, not $action"
    }
  }
  set names [dict get [port_buffer_trees $::bus_ports] nets]
  route_nets_on_layers $names $layers
  puts "bus: layer range $action ($layers) on [llength $names] nets of the ports and their buffer chains"
}
