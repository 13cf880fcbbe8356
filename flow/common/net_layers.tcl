# The any-hit bus on layers of its own, for levels that set bus_ports and bus_layers.
#
# Rev B's ECO moves the any-hit bus from the north edge to the east edge and removes its repeater
# chains. A clock wire that ran beside or across a bus wire in rev A loses that coupling in rev B
# alone, and its registers' clock arrives earlier there. keep_bus_layers puts each bus port's net,
# and every net of the buffer and inverter chains behind it, on bus_layers, apart from the layers
# where the top's clock trunks run. Repairs make new nets behind the buffers they add, so the
# global routing stage calls it before each routing pass, and the routing stage drops the ranges
# once the bus is routed.

proc keep_bus_layers {} {
  if {![info exists ::bus_ports]} {
    return
  }
  set names [dict get [port_buffer_trees $::bus_ports] nets]
  set_net_routing -layers $::bus_layers [get_nets $names]
  puts "bus: [llength $names] nets of the ports and their buffer chains on $::bus_layers"
}

# The range is the base's routing instruction alone, and is dropped once the bus is routed. An
# ECO's router takes a net whose wires leave its range (its ways into pins) for one to route
# again, and rev B's ECO starts from the routed database with every net as the base's router left
# it. In a trial that kept a range on every clock net, the ECO routed 14 clock nets again.
proc drop_bus_layers {} {
  if {![info exists ::bus_ports]} {
    return
  }
  set names [dict get [port_buffer_trees $::bus_ports] nets]
  set_net_routing -reset [get_nets $names]
  puts "bus: layer range of [llength $names] nets dropped once routed"
}
