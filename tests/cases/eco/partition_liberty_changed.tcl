# An ECO that read another slow Liberty of the bank than rev A's layout did: the ECO's list of
# inputs is copied with that file's hash replaced.
set channel [open $::env(SOURCE)]
set text [read $channel]
close $channel

set other [string repeat 0 64]
set count [regsub -all {[0-9a-f]{64}(  build/flow/hitbuf_bank/views/hitbuf_bank_slow\.lib)} $text "$other\\1" text]
if {$count == 0} {
  error "$::env(SOURCE) lists no slow Liberty of the bank"
}
set channel [open $::env(RESULTS)/inputs.sha256 w]
puts -nonewline $channel $text
close $channel
puts "inputs with the bank's slow Liberty as $other, $count lines"
