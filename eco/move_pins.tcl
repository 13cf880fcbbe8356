set eco_source start
source eco/setup.tcl
source flow/floorplan/plan.tcl

# cells of the start, for the count of cells added and moved
set listing [open $results/start_cells.tsv w]
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  puts $listing [join [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient]] \t]
}
close $listing

global_route -start_incremental

# any-hit bus ports and the buffer chains that carried them to the north edge
# Each port has one buffer beside it and a chain of repeaters to the any-hit partition. The
# buffer beside the port follows the port; the repeaters would now run the wrong way and go.
set any_hit_ports [ports_of {ah_req_* ah_rsp_*}]
set port_buffers {}
set repeaters {}
foreach port_name $any_hit_ports {
  set net [[$block findBTerm $port_name] getNet]
  set port_buffer [[lindex [$net getITerms] 0] getInst]
  if {[llength [$net getITerms]] != 1 || ![is_buffer $port_buffer]} {
    error "$port_name has no buffer of its own beside it"
  }
  lappend port_buffers $port_buffer
  set inst $port_buffer
  while {1} {
    set far_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne [$net getName]} {
          set far_net [$iterm getNet]
        }
      }
    }
    set next ""
    foreach iterm [$far_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set next [$iterm getInst]
      }
    }
    if {[llength [$far_net getITerms]] != 2 || ![is_buffer $next]} {
      break
    }
    lappend repeaters [$next getName]
    set net $far_net
    set inst $next
  }
}
puts "any-hit ports: [llength $any_hit_ports], repeaters removed: [llength $repeaters]"
if {[llength $repeaters] > 0} {
  remove_buffers {*}$repeaters
}

# ports to the east edge, beside the middle row's north channel, in the same order
# The channel runs from the any-hit partition's top to the bank above it.
set any_hit_top [expr {double([[[$block findInst u_anyhit] getBBox] yMax]) / $dbu}]
set channel_top 1e9
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set bottom [expr {double([[[$block findInst $name] getBBox] yMin]) / $dbu}]
  if {$bottom > $any_hit_top && $bottom < $channel_top} {
    set channel_top $bottom
  }
}
foreach port_name $any_hit_ports {
  foreach bpin [[$block findBTerm $port_name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}
place_port_row $any_hit_ports right $any_hit_top $channel_top {M4 M6}

# port buffers beside their ports
set die_right [[$block getDieArea] xMax]
set moved {}
foreach port_buffer $port_buffers port_name $any_hit_ports {
  set box [[$block findBTerm $port_name] getBBox]
  set x [expr {$die_right - round(2.0 * $dbu) - [[$port_buffer getMaster] getWidth]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $port_buffer setLocation $x $y
  lappend moved [$port_buffer getName]
}
place_only $moved

# wires of the touched nets
foreach port_buffer $port_buffers {
  foreach iterm [$port_buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

global_route -end_incremental

detailed_route -output_drc $results/reports/move_pins_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
puts "router violations: [detailed_route_num_drvs]"

extract_parasitics -for_timing
write_timing_summary $results/reports/move_pins_timing.txt
report_checks -path_delay max -group_path_count 20 -format end > $results/reports/move_pins_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $results/reports/move_pins_hold_ends.txt

write_db $results/move_pins.odb
