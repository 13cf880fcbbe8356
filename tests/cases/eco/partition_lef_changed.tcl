# A rev B sign-off report whose bank LEF is not rev A's: the report of rev A is copied with the
# bank LEF's hash replaced by that of the LEF with one more comment line.
set channel [open $::env(SOURCE)]
set text [read $channel]
close $channel

set lef build/flow/hitbuf_bank/views/hitbuf_bank.lef
set channel [open $lef]
set changed "[read $channel]# one more line\n"
close $channel
set other [lindex [exec sha256sum << $changed] 0]

set pattern "(\"[string map {. \\.} $lef]\":\\s*\")\[0-9a-f\]{64}\""
if {[regsub $pattern $text "\\1$other\"" text] != 1} {
  error "$::env(SOURCE) lists no $lef"
}
set channel [open $::env(RESULTS)/report.json w]
puts -nonewline $channel $text
close $channel
puts "report with $lef as $other"
