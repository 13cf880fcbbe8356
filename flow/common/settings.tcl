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
source flow/settings/$level.tcl
if {$grade ne ""} {
  source flow/settings/${level}_$grade.tcl
}
