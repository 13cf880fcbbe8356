# Share of a partition's current that each landing point takes, for an IR estimate before the
# partition has a sign-off run. The partition's power is laid out as it is drawn: the register
# files' part evenly over their area, the rest over the standard cells by area. Each load goes to
# the nearest landing of each rail, in the partition's own coordinates.
#
# Environment: IR_DB (the partition's database), IR_LANDINGS (net,x_um,y_um a line, the landing
# points in the partition's coordinates), IR_MACRO_SHARE (the register files' share of the
# power), IR_OUT_CSV (net,x_um,y_um,share a line)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_share $::env(IR_MACRO_SHARE)

# landing points by net
set landings [dict create]
set file [open $::env(IR_LANDINGS)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line ,] net x y
  dict lappend landings $net [list $x $y]
}
close $file

# loads as {x y weight}: standard cells by area, register files on a 1 um grid over their area
set cells {}
set cell_area 0.0
set macro_points {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$master isBlock]} {
    for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
      for {set y [expr {$y0 + 0.5}]} {$y < $y1} {set y [expr {$y + 1.0}]} {
        lappend macro_points [list $x $y]
      }
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $area]
  set cell_area [expr {$cell_area + $area}]
}
set loads {}
foreach cell $cells {
  lassign $cell x y area
  lappend loads [list $x $y [expr {(1.0 - $macro_share) * $area / $cell_area}]]
}
foreach point $macro_points {
  lappend loads [list {*}$point [expr {$macro_share / [llength $macro_points]}]]
}
puts "estimate landings: [llength $cells] cells and [llength $macro_points] register-file points"

# each load to the nearest landing of each net
set out [open $::env(IR_OUT_CSV) w]
puts $out "net,x_um,y_um,share"
dict for {net points} $landings {
  set shares [lrepeat [llength $points] 0.0]
  foreach load $loads {
    lassign $load x y weight
    set best 0
    set best_distance 1e9
    set index 0
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lset shares $best [expr {[lindex $shares $best] + $weight}]
  }
  foreach point $points share $shares {
    puts $out "$net,[lindex $point 0],[lindex $point 1],$share"
  }
  puts "estimate landings: $net, [llength $points] landings"
}
close $out
