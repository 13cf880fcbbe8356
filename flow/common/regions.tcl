# new gates of timing repair
# Repair after the tree rebuilds logic gates under new names (remap*), which belong to no group,
# so the placer can leave them in a channel. Each joins the group of most of its grouped
# neighbours before legalization moves it there. Buffers and hold cells stay free,
# since they repeat wires between regions and partitions. Levels without groups are untouched.
proc join_new_gates {} {
  set block [ord::get_db_block]
  if {[llength [$block getGroups]] == 0} {
    return
  }
  uplevel #0 source flow/floorplan/groups.tcl

  # Gates whose only grouped neighbour is another new gate join in a later round: a NOR2 that
  # repair at global routing put before a new gate of the register port was left in the east
  # channel (check-floorplan, top of the spare cells' run).
  set joined 0
  set free 0
  for {set round 0} {$round < 20} {incr round} {
    set joined_in_round 0
    set free 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] || [$inst isFixed]} {
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
      if {$lib_cell eq "" || [get_property $lib_cell is_buffer]} {
        continue
      }
      set groups [neighbour_groups $inst]
      if {[dict size $groups] == 0 && [info exists ::join_through_buffers] && $::join_through_buffers} {
        set groups [groups_through_buffers $inst]
      }
      if {[dict size $groups] == 0} {
        incr free
        continue
      }
      set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
      [$block findGroup $chosen] addInst $inst
      incr joined_in_round
    }
    incr joined $joined_in_round
    if {$joined_in_round == 0} {
      break
    }
  }
  puts "new gates: $joined joined their neighbours' regions, $free with no grouped neighbour"
}

# groups of the cells that a gate reaches through free buffers
# The setup repair of the grade's placement put a NOR2 between three repeaters of a long wire in
# the south channel, with no grouped cell on its nets. Such a gate takes the groups of the first
# grouped cells along its buffer chains, up to six buffers away.
proc groups_through_buffers {inst} {
  set groups {}
  set seen [list [$inst getName]]
  set frontier [list $inst]
  for {set depth 0} {$depth < 6 && [dict size $groups] == 0 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {![local_net $net]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {[$other_inst getName] in $seen} {
            continue
          }
          lappend seen [$other_inst getName]
          set group [$other_inst getGroup]
          if {$group ne "NULL"} {
            dict incr groups [$group getName]
            continue
          }
          set master [$other_inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
          if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
            lappend next $other_inst
          }
        }
      }
    }
    set frontier $next
  }
  return $groups
}

# clock buffers of a region
# The tree builder keeps its buffers out of the regions of the top's units, since a cell outside a
# region's group may not sit inside it. The register port's leaf buffers then landed in the row
# channel over bank 3, 60 um from their flops, and the tree of its clock gates at the west end of
# the south channel. A clock buffer whose loads all share one group joins it, round by round up the
# tree, and moves to the middle of its loads, where legalization finds it a place.
proc join_clock_buffers {} {
  set block [ord::get_db_block]
  if {[llength [$block getGroups]] == 0} {
    return
  }
  set free {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential] || [$inst isFixed]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$lib_cell eq "" || ![get_property $lib_cell is_buffer]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend free [list $inst $net]
      }
    }
  }

  set joined 0
  for {set round 0} {$round < 20} {incr round} {
    set still_free {}
    foreach entry $free {
      lassign $entry inst net
      set groups {}
      set loose 0
      set x_sum 0
      set y_sum 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set location [[$iterm getInst] getLocation]
        incr x_sum [lindex $location 0]
        incr y_sum [lindex $location 1]
        incr loads
        set group [[$iterm getInst] getGroup]
        if {$group eq "NULL"} {
          incr loose
        } else {
          dict incr groups [$group getName]
        }
      }
      if {[dict size $groups] == 1 && $loose == 0} {
        [$block findGroup [lindex [dict keys $groups] 0]] addInst $inst
        $inst setLocation [expr {$x_sum / $loads}] [expr {$y_sum / $loads}]
        incr joined
      } else {
        lappend still_free $entry
      }
    }
    if {[llength $still_free] == [llength $free]} {
      break
    }
    set free $still_free
  }
  puts "clock buffers: $joined joined the region of all their loads, [llength $free] stay free"
}
