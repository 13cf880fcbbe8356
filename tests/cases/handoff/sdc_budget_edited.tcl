# cand0_valid given rev B's 469 ps in a copy of rev A's functional constraints
lassign $argv source copy
set input [open $source]
set output [open $copy w]
set edited 0
while {[gets $input line] >= 0} {
  if {[string match "set_input_delay 375.0000 * -max *" $line] && [string match "*\\\[get_ports {cand0_valid}\\\]" $line]} {
    set line [string replace $line 0 [string length "set_input_delay 375.0000"]-1 "set_input_delay 469.0000"]
    incr edited
  }
  puts $output $line
}
close $input
close $output
if {$edited != 1} {
  error "$edited lines of 375 ps input delay on cand0_valid in $source, not one"
}
