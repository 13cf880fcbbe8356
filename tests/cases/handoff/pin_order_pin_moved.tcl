# ret_valid moved 1.152 um south along the east edge in a copy of the pin order
lassign $argv source copy
set input [open $source]
set output [open $copy w]
set moved 0
while {[gets $input line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 2] eq "ret_valid"} {
    lset fields 1 [format %.3f [expr {[lindex $fields 1] - 1.152}]]
    lset fields 6 [format %.3f [expr {[lindex $fields 6] - 1.152}]]
    set line [join $fields ,]
    incr moved
  }
  puts $output $line
}
close $input
close $output
if {$moved != 1} {
  error "ret_valid found $moved times in $source"
}
