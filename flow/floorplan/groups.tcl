# registers and named cells of each unit, by the unit's instance names
# Registers outside these units (the distance-update output flops) stay free, to sit beside their
# ports.
set unit_patterns {
  crossbar {u_xbar.* u_alloc.*}
  return {u_ret.*}
  register_port {u_csr.*}
}

proc group_units {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    dict for {group_name patterns} $::unit_patterns {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          [$block findGroup $group_name] addInst $inst
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  group_clock_gates
}

# A clock gate that synthesis made carries no unit name. It joins the group of the registers that
# it gates, or the tree builder finds it wherever the placer left it and runs its leaf net there.
proc group_clock_gates {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set groups {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      set group [[$iterm getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr groups [$group getName]
      }
    }
    if {[dict size $groups] > 0} {
      set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
      [$block findGroup $chosen] addInst $inst
    }
  }
}

# nets whose cells share a group
# Supply nets are passed over, and so are nets of more than 24 pins, such as those of clocks,
# resets and scan enable, which reach every group.
proc local_net {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] <= 24}]
}

proc neighbour_groups {inst} {
  set groups {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![local_net $net]} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL"} {
        dict incr groups [$group getName]
      }
    }
  }
  return $groups
}

proc grow_groups {free rule} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 40} {incr round} {
    set still_free {}
    foreach inst $free {
      set groups [neighbour_groups $inst]
      set chosen ""
      if {$rule eq "unanimous" && [dict size $groups] == 1} {
        set chosen [lindex [dict keys $groups] 0]
      }
      if {$rule eq "majority" && [dict size $groups] > 0} {
        set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
      }
      if {$chosen ne ""} {
        [$block findGroup $chosen] addInst $inst
      } else {
        lappend still_free $inst
      }
    }
    if {[llength $still_free] == [llength $free]} {
      break
    }
    set free $still_free
  }
  return $free
}

# gates of no unit
# Synthesis names the gates between registers after no unit. A free gate joins the group that all
# its grouped neighbours share, round by round. Gates between units then join the group of most
# of their neighbours, and the few left, which touch only ports and partitions, the crossbar's.
proc group_free_cells {} {
  set block [ord::get_db_block]
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential] && [$inst getGroup] eq "NULL"
        && ![string match TAPCELL* [$master getName]]} {
      lappend free $inst
    }
  }
  set free [grow_groups $free unanimous]
  set free [grow_groups $free majority]
  foreach inst $free {
    [$block findGroup crossbar] addInst $inst
  }
  foreach group [$block getGroups] {
    puts "group [$group getName]: [llength [$group getInsts]] instances"
  }
}
