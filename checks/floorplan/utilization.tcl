source checks/floorplan/load.tcl

# the specification's starting utilization, macros included, taps left out
set targets {hitbuf_bank 52.0 hitbuf_anyhit 55.0}
if {![dict exists $targets $level]} {
  puts "$level has no utilization target"
  exit 0
}
set target [dict get $targets $level]

# the flow's setting
set settings [open flow/floorplan/$level.tcl]
set setting_found [regexp -line {^set utilization ([0-9.]+)} [read $settings] -> setting]
close $settings
if {!$setting_found} {
  set setting 0
}
figure "utilization setting of $level" [format "%.1f%%" [expr {$setting * 100}]] "= $target%" \
  [expr {abs($setting * 100 - $target) < 0.05}]

# the layout: cells and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
figure "utilization of $level" [format "%.2f%%" $utilization] "$target% +-0.5" \
  [expr {abs($utilization - $target) <= 0.5}]
finish
