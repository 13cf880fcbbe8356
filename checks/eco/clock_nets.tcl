# The clock tree's nets keep their names, pins and routed wires through the ECO.
# Its cells, their places and its sinks are sign-off's frozen check (keep clock_tree).
set start_listing $::env(START_LISTING)
set final_listing $::env(FINAL_LISTING)

# net name to its pins and to its wire, from list_layout.tcl
proc read_nets {file} {
  set nets {}
  set name ""
  set listing [open $file]
  while {[gets $listing line] >= 0} {
    if {[regexp {^net (.+)$} $line -> name]} {
      dict set nets $name pins {}
      dict set nets $name wire {}
    } elseif {$name ne "" && [regexp {^  pin (.+)$} $line -> pin]} {
      dict lappend nets $name pins $pin
    } elseif {$name ne "" && [regexp {^  (.+)$} $line -> element]} {
      dict with nets $name {
        lappend wire $element
      }
    } else {
      error "$file: unparsed line: $line"
    }
  }
  close $listing
  if {[dict size $nets] == 0} {
    error "$file lists no clock net"
  }
  return $nets
}

set start [read_nets $start_listing]
set final [read_nets $final_listing]

set differences {}
dict for {name entry} $start {
  if {![dict exists $final $name]} {
    lappend differences "$name is gone"
    continue
  }
  if {[dict get $entry pins] ne [dict get $final $name pins]} {
    lappend differences "$name has other pins"
  }
  if {[dict get $entry wire] ne [dict get $final $name wire]} {
    lappend differences "$name is routed otherwise"
  }
}
dict for {name entry} $final {
  if {![dict exists $start $name]} {
    lappend differences "$name is new"
  }
}

set nets [dict size $start]
if {[llength $differences] == 0} {
  puts "pass  clock tree nets: $nets nets keep their names, pins and wires"
  exit 0
}
puts "MISS  clock tree nets: [llength $differences] differences in $nets nets: [join [lrange $differences 0 4] {, }]"
exit 1
