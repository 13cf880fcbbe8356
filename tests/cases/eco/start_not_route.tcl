# An ECO that started from rev A's clock-tree database instead of its routed one: the ECO's list
# of inputs is copied with the start database's hash replaced by that of cts.odb.
set channel [open $::env(SOURCE)]
set text [read $channel]
close $channel

set other [lindex [exec sha256sum build/flow/hitbuf/cts.odb] 0]
set count [regsub {[0-9a-f]{64}(  \S*/start\.odb)} $text "$other\\1" text]
if {$count == 0} {
  error "$::env(SOURCE) lists no start database"
}
set channel [open $::env(RESULTS)/inputs.sha256 w]
puts -nonewline $channel $text
close $channel
puts "inputs with the start database as cts.odb ($other)"
