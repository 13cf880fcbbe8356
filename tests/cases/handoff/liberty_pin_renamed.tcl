# ret_ready renamed ret_ready_late in a copy of the SS timing model
lassign $argv source copy
set input [open $source]
set text [read $input]
close $input
if {[regsub -all {pin\("ret_ready"\)} $text {pin("ret_ready_late")} text] != 1} {
  error "no single pin ret_ready in $source"
}
set output [open $copy w]
puts -nonewline $output $text
close $output
