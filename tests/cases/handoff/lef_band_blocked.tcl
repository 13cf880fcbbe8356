# M7 obstructed over the whole die in a copy of the abstract, bands included, as the writer leaves it
# The die's size is the abstract's own, so that any outline's copy is blocked edge to edge.
lassign $argv source copy
set input [open $source]
set output [open $copy w]
set in_obstructions 0
set in_m7 0
set blocked 0
while {[gets $input line] >= 0} {
  set text [string trim $line]
  if {$in_m7 && [string match "RECT*" $text]} {
    continue
  }
  set in_m7 0
  puts $output $line
  if {$text eq "OBS"} {
    set in_obstructions 1
  }
  if {[regexp {^SIZE (\S+) BY (\S+) ;$} $text -> width height]} {
    set die [list $width $height]
  }
  if {$in_obstructions && $text eq "LAYER M7 ;"} {
    puts $output "     RECT  0 0 [join $die { }] ;"
    set in_m7 1
    incr blocked
  }
}
close $input
close $output
if {$blocked != 1} {
  error "$source has $blocked M7 obstructions, not one"
}
