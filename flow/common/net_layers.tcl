# The any-hit bus on layers of its own, for levels that set bus_ports and bus_layers.
#
# Rev B's ECO moves the any-hit bus from the north edge to the east edge and removes its repeater
# chains. A clock wire that ran beside or across a bus wire in rev A loses that coupling in rev B
# alone, and its registers' clock arrives earlier there. bus_layer_range keep puts each bus port's net,
# and every net of the buffer and inverter chains behind it, on bus_layers, apart from the layers
# where the top's clock trunks run. Repairs make new nets behind the buffers they add, so the
# global routing stage calls it before each routing pass, and the routing stage drops the ranges
# once the bus is routed.

# keep puts the ports' nets and their buffer chains on bus_layers, and drop takes the range off.
# The range is the base's routing instruction alone, and is dropped once the bus is routed. An
# ECO's router takes a net whose wires leave its range (its ways into pins) for one to route
# again, and rev B's ECO starts from the routed database with every net as the base's router left
# it. In a trial that kept a range on every clock net, the ECO routed 14 clock nets again.
proc bus_layer_range {action} {
  if {![info exists ::bus_ports]} {
    return
  }
  switch $action {
    keep {
      set option [list -layers $::bus_layers]
    }
    drop {
      set option -reset
    }
    default {
      error "bus_layer_range: keep or drop, not $action"
    }
  }
  set names [dict get [port_buffer_trees $::bus_ports] nets]
  set_net_routing {*}$option [get_nets $names]
  puts "bus: set_net_routing $option on [llength $names] nets of the ports and their buffer chains"
}
