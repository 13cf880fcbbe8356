# the first net with a load left out of a copy of the top's SS parasitics
lassign $argv source copy
set input [open $source]
set output [open $copy w]
set block {}
set in_net 0
set dropped ""
while {[gets $input line] >= 0} {
  if {!$in_net && [string match "*D_NET *" $line]} {
    set in_net 1
    set block [list $line]
    continue
  }
  if {$in_net} {
    lappend block $line
    if {$line ne "*END"} {
      continue
    }
    set in_net 0
    set has_load [expr {[lsearch -regexp $block {^\*[IP] \S+ I\M}] >= 0}]
    if {$dropped eq "" && $has_load} {
      set dropped [lindex $block 0]
      continue
    }
    puts $output [join $block \n]
    continue
  }
  puts $output $line
}
close $input
close $output
if {$dropped eq ""} {
  error "no net with a load in $source"
}
