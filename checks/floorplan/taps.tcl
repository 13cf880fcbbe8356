source checks/floorplan/load.tcl

# ASAP7's rule: every cell lies within 30 um of a tap along both of its wells. A row shares
# one well with the row below and the other with the row above, so each site needs a tap in
# its own row or the row below within 30 um, and one in its own row or the row above.
set tap_distance 30.0

# taps by row, as x positions of their centres
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    dict lappend taps [format %.3f $y0] [expr {($x0 + $x1) / 2}]
  }
}
if {[dict size $taps] == 0} {
  puts "no tap cell in $def_file"
  exit 1
}

proc nearest {positions x} {
  set best 1e9
  foreach position $positions {
    set best [expr {min($best, abs($position - $x))}]
  }
  return $best
}

proc taps_in_row {y} {
  if {[dict exists $::taps [format %.3f $y]]} {
    return [dict get $::taps [format %.3f $y]]
  }
  return {}
}

# every row piece, sampled every 5 um and at both ends
set far_sites 0
set rows_checked 0
set worst 0.0
set example ""
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  set own [taps_in_row $y0]
  set below [concat $own [taps_in_row [expr {$y0 - $row_height}]]]
  set above [concat $own [taps_in_row $y1]]
  set samples [list $x0 $x1]
  for {set x [expr {$x0 + 5.0}]} {$x < $x1} {set x [expr {$x + 5.0}]} {
    lappend samples $x
  }
  foreach x $samples {
    set distance [expr {max([nearest $below $x], [nearest $above $x])}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $tap_distance} {
      incr far_sites
      set example [format " (first in %s at %.2f um)" [$row getName] $x]
    }
  }
  incr rows_checked
}
figure "rows checked" $rows_checked "> 0" [expr {$rows_checked > 0}]
figure "worst distance to a tap" [format "%.2f um" [expr {min($worst, 999.0)}]] "<= $tap_distance um" \
  [expr {$worst <= $tap_distance}]
figure "sites beyond the tap distance$example" $far_sites "= 0" [expr {$far_sites == 0}]
finish
