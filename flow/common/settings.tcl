# settings of a level, then those of its speed grade or derivative, which change only what differs
# A grade's or derivative's layouts and views sit in a folder of their own (FLOW_DIR), under the
# same names.
set flow_dir build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set flow_dir $::env(FLOW_DIR)
}
set grade ""
if {[info exists ::env(GRADE)]} {
  set grade $::env(GRADE)
}
set derivative ""
if {[info exists ::env(DERIVATIVE)]} {
  set derivative $::env(DERIVATIVE)
}

# the release's layouts, whose partitions a derivative's top can place as they are
set release_flow_dir build/flow
if {[info exists ::env(RELEASE_FLOW_DIR)]} {
  set release_flow_dir $::env(RELEASE_FLOW_DIR)
}
set released_partitions {}

# folder of a partition's layout and views: the release's for a partition that the level's
# settings list in released_partitions, else this build's
proc partition_dir {partition} {
  if {$partition in $::released_partitions} {
    return $::release_flow_dir/$partition
  }
  return $::flow_dir/$partition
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

# the scan enable's tree through the routed repair (finish stage)
# Case analysis holds scan_en constant at every level, so the routed repair sees no slew on its
# tree. On the 1.2 GHz top of commit 6fce03d it sized load_slew9587 down from BUFx10 to BUFx2, and
# its 34 loads 26 um away reached 336 ps at SS against the 320 ps limit (sign-off electrical).
set keep_case_trees 1

# new gates between repeaters join the groups that their buffer chains reach (levels with groups)
# On the 1.2 GHz top of commit 6fce03d the placement's setup repair left remap10622, a NOR2 with only
# repeaters on its nets, free in the south channel (check-floorplan); the 1.067 GHz top of commit
# 7356d60 had remap12334, an INVx2 between two repeaters, free in a channel.
set join_through_buffers 1

source flow/settings/$level.tcl
if {$grade ne ""} {
  source flow/settings/${level}_$grade.tcl
}
if {$derivative ne ""} {
  source flow/settings/${level}_$derivative.tcl
}
