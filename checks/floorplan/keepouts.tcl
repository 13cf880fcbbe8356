source checks/floorplan/load.tcl

# Every macro and partition keeps the plan's halo free of rows and cells: cells must not block
# its pins, and a row cut short beside it must still get its taps.
set cells_inside 0
set rows_inside 0
set example ""
foreach inst [$block getInsts] {
  if {![is_block $inst]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $macro_halo_x + 0.001}] [expr {$y0 - $macro_halo_y + 0.001}] \
    [expr {$x1 + $macro_halo_x - 0.001}] [expr {$y1 + $macro_halo_y - 0.001}]]
  lassign $keepout kx0 ky0 kx1 ky1
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx1 > $kx0 && $rx0 < $kx1 && $ry1 > $ky0 && $ry0 < $ky1} {
      incr rows_inside
      set example " (first beside [$inst getName])"
    }
  }
  foreach other [$block getInsts] {
    if {[is_block $other] || ![$other isPlaced]} {
      continue
    }
    lassign [box_microns [$other getBBox]] cx0 cy0 cx1 cy1
    if {$cx1 > $kx0 && $cx0 < $kx1 && $cy1 > $ky0 && $cy0 < $ky1} {
      incr cells_inside
    }
  }
}
figure "rows in macro keep-outs$example" $rows_inside "= 0" [expr {$rows_inside == 0}]
figure "cells in macro keep-outs" $cells_inside "= 0" [expr {$cells_inside == 0}]
finish
