# A timing model read by the timer, one corner a session, since a second library with the same
# cell would lend it the first one's pins: one cell named for the top, whose pins and directions
# are the abstract's signal pins and the netlist's ports; the TT model carries its estimate mark.
source flow/common/libraries.tcl
source handoff/ports.tcl
set cell_name $::env(HANDOFF_CELL)
set lef_file $::env(HANDOFF_LEF)
set netlist_file $::env(HANDOFF_NETLIST)

read_lef $tech_lef
read_lef -library $lef_file
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL" || $master eq ""} {
  puts "liberty: MISS: $lef_file has no cell $cell_name"
  exit 1
}
set lef_ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set netlist_ports [netlist_ports $netlist_file $cell_name]

set corner $::env(HANDOFF_CORNER_NAME)
set model $::env(HANDOFF_MODEL)
read_liberty $model
set cells [get_lib_cells -quiet */$cell_name]
if {[llength $cells] != 1} {
  puts "liberty $corner: MISS: $model holds [llength $cells] cells named $cell_name"
  exit 1
}
set cell [lindex $cells 0]
set model_ports {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  dict set model_ports [get_name $pin] [get_property $pin direction]
}
set misses [compare_ports "the abstract" $model_ports $lef_ports]
lappend misses {*}[compare_ports "the netlist" $model_ports $netlist_ports]

# the typical model is an estimate, and says so
set handle [open $model]
set head [read $handle 2000]
close $handle
if {$corner eq "TT" && ![string match "*ESTIMATE*" $head]} {
  lappend misses "the TT model does not say that it is an estimate"
}

set summary "[get_full_name $cell] has [dict size $model_ports] pins, as the abstract and the netlist"
exit [report_view "liberty $corner" $misses $summary]
