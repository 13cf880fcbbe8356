source flow/common/setup.tcl
source flow/floorplan/plan.tcl

if {$level eq "hitbuf"} {
  source flow/floorplan/grid_top.tcl
} else {
  source flow/floorplan/grid_partition.tcl
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/power_grid.odb
write_def $results/power_grid.def

# the abstract again, now with the M6 supply straps as pins
if {$level ne "hitbuf"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
