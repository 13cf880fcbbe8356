# The first flop of the chain is taken out by moving the second flop's SI onto the net that fed
# the first, so the chain is one flop short and the flop stays in the netlist.
lassign $argv netlist_path broken_path chain

set file [open $netlist_path]
set text [read $file]
close $file

# instances, their pins and the pins on each net
set instance_pattern {\n\s*([A-Za-z]\w*)\s+(\\\S+|\S+)\s+\(([^;]*)\);}
foreach {- master name connections} [regexp -all -inline $instance_pattern $text] {
  set masters($name) $master
  foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $connections] {
    set pins($name,$pin) $net
    lappend sinks($net) [list $name $pin]
  }
}

proc is_repeater {name} {
  return [regexp {^(BUF|HB)} $::masters($name)]
}

# the flop whose SI the net reaches, through buffers only
proc next_flop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net in $seen || ![info exists ::sinks($net)]} {
      continue
    }
    lappend seen $net
    foreach sink $::sinks($net) {
      lassign $sink name pin
      if {$pin eq "SI" && [string match SDFH* $::masters($name)]} {
        return $name
      }
      if {$pin eq "A" && [is_repeater $name]} {
        lappend queue $::pins($name,Y)
      }
    }
  }
  error "no flop on the chain after net $net"
}

set first [next_flop "scan_in\[$chain\]"]
set second [next_flop $pins($first,QN)]
set feed $pins($first,SI)

# an escaped name ends at a space, and regsub reads backslashes in its replacement
if {[string match {\\*} $feed]} {
  append feed " "
}
set replacement [string map {\\ \\\\ & \\&} ".SI($feed)"]

# move the second flop's SI in its own instance text
set start [string first " $second " $text]
set end [string first ";" $text $start]
set instance [string range $text $start $end]
if {![regsub {\.SI\([^)]*\)} $instance $replacement moved]} {
  error "SI of $second not found"
}
set text [string replace $text $start $end $moved]

set file [open $broken_path w]
puts -nonewline $file $text
close $file
puts "chain $chain: $first taken out, $second now reads $feed"
