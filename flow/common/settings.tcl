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
# an allowance inside it for a cluster's own size and for legalization. The top's cells lie in
# 12 um channels, where the reach alone asks for a cluster about every 35 um along each channel,
# so its grid aims at a smaller share of its cells than the partitions'.
set spare_distance 30.0
set spare_allowance 5.0
set spare_share 0.012
if {$level eq "hitbuf"} {
  set spare_share 0.009
}

# synthesis effort: medium, unless a level's settings raise it
set synth_effort medium

source flow/settings/$level.tcl
if {$grade ne ""} {
  source flow/settings/${level}_$grade.tcl
}
