# A rev A reference in which one register's clock arrives 2 ps later: rev B, whose tree is rev
# A's, must then miss the 1 ps match at that pin.
set channel [open $::env(SOURCE)]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

if {![regexp {^(\S+) (\S+) (\S+)$} [lindex $lines 0] -> pin early late]} {
  error "$::env(SOURCE): unparsed line: [lindex $lines 0]"
}
lset lines 0 [format "%s %s %.3f" $pin $early [expr {$late + 2.0}]]

set channel [open $::env(RESULTS)/reference.arrivals w]
puts $channel [join $lines \n]
close $channel
puts "$pin arrives 2 ps later in the reference"
