source checks/floorplan/load.tcl

# the specification's ceiling on SLVT, as a share of the level's own cells
# Partitions and macros are counted at their own level; taps, fillers and decaps are no logic.
set slvt_limit 32.0

set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  puts "no cell in $def_file"
  exit 1
}

set share [expr {100.0 * $slvt_cells / $cells}]
figure "SLVT cells of $level, $slvt_cells of $cells" [format "%.1f%%" $share] "<= $slvt_limit%" \
  [expr {$share <= $slvt_limit}]
finish
