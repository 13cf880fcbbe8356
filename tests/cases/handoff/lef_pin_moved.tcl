# ret_valid moved 1.152 um south along the east edge in a copy of the abstract
lassign $argv source copy
set input [open $source]
set output [open $copy w]
set in_pin 0
set moved 0
while {[gets $input line] >= 0} {
  if {[string trim $line] eq "PIN ret_valid"} {
    set in_pin 1
  } elseif {[string trim $line] eq "END ret_valid"} {
    set in_pin 0
  } elseif {$in_pin && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> lead left bottom right top]} {
    set line [format "%s%s %.3f %s %.3f ;" $lead $left [expr {$bottom - 1.152}] $right [expr {$top - 1.152}]]
    incr moved
  }
  puts $output $line
}
close $input
close $output
if {$moved != 1} {
  error "ret_valid has $moved shapes in $source"
}
