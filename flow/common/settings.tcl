# settings of a level, then those of its speed grade, which change only what differs
# The grade's layouts and views sit in a folder of their own (FLOW_DIR), under the same names.
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set grade ""
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}

# spare clusters
# Every logic cell must have a whole cluster within the specification's distance. The grid keeps
# an allowance inside it for a cluster's own width and for legalization. A level may change the
# share of its cells that the grid aims at.
set spare_distance 30.0
set spare_allowance 5.0
set spare_share 0.012

source flow/settings/$level.tcl
if {$grade ne ""} {
  source flow/settings/${level}_$grade.tcl
}
