# A bad input for the spare check: the level's finished layout (DEF) with every cell of one
# spare cluster (CLUSTER) taken out, written to CASE_DEF.
source checks/floorplan/load.tcl

set removed 0
foreach inst [$block getInsts] {
  if {[string match "spare_$::env(CLUSTER)_*" [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  puts "no cluster $::env(CLUSTER) in $def_file"
  exit 1
}
puts "removed $removed cells of cluster $::env(CLUSTER)"
write_def $::env(CASE_DEF)
