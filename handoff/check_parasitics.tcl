# Parasitics of one corner read by the timer on the hand-off netlists, each partition's file under
# every placement of it: every driver whose net has a load must be annotated. Drivers without a
# load, such as unused register file outputs, have no wire and are only counted.
source flow/common/libraries.tcl
source handoff/ports.tcl
set views $::env(HANDOFF_VIEWS)
set corner $::env(HANDOFF_CORNER_NAME)
set top_parasitics $::env(HANDOFF_SPEF)

foreach lib $corner_libs($corner) {
  read_liberty $lib
}
foreach netlist {hitbuf_bank hitbuf_anyhit hitbuf} {
  read_verilog $views/$netlist.v
}
link_design hitbuf

read_spef $top_parasitics
set placements 0
foreach partition {hitbuf_bank hitbuf_anyhit} {
  foreach instance [get_cells -filter "ref_name == $partition"] {
    read_spef -path [get_full_name $instance] $views/${partition}_$corner.spef
    incr placements
  }
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "spef $corner: MISS: no annotation counts in the timer's report"
  exit 1
}

set misses {}
set listed 0
set without_load 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend misses "unannotated driver $name not found in the netlist"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net] == 1} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads] > 0} {
    lappend misses "$name drives [llength $loads] loads without parasitics"
  } else {
    incr without_load
  }
}
if {$partial > 0} {
  lappend misses "$partial drivers are annotated only in part"
}
if {$listed != $bare} {
  lappend misses "the timer counts $bare unannotated drivers and lists $listed"
}

set summary "top and $placements partition placements read, every driver with a load annotated ($without_load without a load)"
exit [report_view "spef $corner" $misses $summary]
