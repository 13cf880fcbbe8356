# Every other net is held as special wiring, clock nets first, since the router moves
# neighbours and clock trunks in spite of FIXED wires and dont_touch. This runs in a scratch
# session from the DEF, because the conversion crashes on a database read from .odb.
source eco/metalfix/layout/setup.tcl

read_level_lefs
read_def $results/patched.def
load_block
set touched [read_names $results/touched_nets.txt]

# a net's wires and vias, shape by shape, as special wires of the same net
proc hold_as_special {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# held nets: clock nets first, then every other signal net
set clock_nets {}
set other_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    lappend other_nets $net
  }
}
foreach net [concat $clock_nets $other_nets] {
  hold_as_special $net
}
puts "held as special wiring: [llength $clock_nets] clock nets, [llength $other_nets] other nets"

# the touched nets only
foreach name $touched {
  if {[[$block findNet $name] isSpecial]} {
    error "metal fix: touched net $name is special"
  }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -verbose
detailed_route -output_drc $results/reports/route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Violations between held wires alone are the base's; the new wiring is judged by those with a
# touched net among their sources.
lassign [count_violations $results/reports/route_drc.rpt $touched] violations on_touched
set file [open $results/reports/route_summary.txt w]
puts $file "held_clock_nets [llength $clock_nets]"
puts $file "held_other_nets [llength $other_nets]"
puts $file "touched_nets [llength $touched]"
puts $file "router_violations $violations"
puts $file "router_violations_on_touched_nets $on_touched"
close $file
puts "router violations: $violations, $on_touched on touched nets"

write_def $results/scratch.def
if {$on_touched > 0} {
  error "metal fix: $on_touched router violations on the touched nets"
}
