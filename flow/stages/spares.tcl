source flow/common/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc distance {x0 y0 x1 y1} {
  return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# cells of a cluster, laid in three rows of about 2.1 um each
# Three short rows fit the 5.4 um of rows between the bank's paired register files, where the
# macros' hold buffers sit, and keep every cell of a cluster within 1.2 um of its middle.
set cluster_rows {
  {flop SDFHx1_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R}
  {xor2 XOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R}
  {ao22 AO22x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R}
}
set cluster_width 0
set cells_per_cluster 0
foreach cells $cluster_rows {
  set width 0
  dict for {kind master_name} $cells {
    incr width [[$db findMaster $master_name] getWidth]
    incr cells_per_cluster
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set half_width [expr {[microns $cluster_width] / 2.0}]

# logic cells: everything placed but macros, partitions, taps, fill and decap
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    return 0
  }
  return [expr {![string match spare_* [$inst getName]]}]
}
set logic_cells {}
foreach inst [$block getInsts] {
  if {[is_logic $inst]} {
    lappend logic_cells [center $inst]
  }
}
set cell_count [llength $logic_cells]

# standard-cell area: the rows, which the floorplan cut around macros and partitions and their
# halos, less the placement blockages; pieces are kept by row index from the core's bottom
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set pieces_by_row {}
set row_bottoms {}
set cell_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [microns [$box yMin]]
  set y1 [microns [$box yMax]]
  set index [expr {int(round(($y0 - $core_y0) / $row_height))}]
  dict set row_bottoms $index $y0
  set pieces [list [list [microns [$box xMin]] [microns [$box xMax]]]]
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$by0 >= $y1 || $by1 <= $y0} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$bx0 > $x0} {
        lappend cut [list $x0 [expr {min($x1, $bx0)}]]
      }
      if {$bx1 < $x1} {
        lappend cut [list [expr {max($x0, $bx1)}] $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 > $x0} {
      dict lappend pieces_by_row $index $piece
      set cell_area [expr {$cell_area + ($x1 - $x0) * $row_height}]
    }
  }
}
if {[dict size $pieces_by_row] == 0} {
  error "spares: $level has no rows"
}

# places for a cluster: three stacked row pieces that all hold its width
# A place is kept by its middle row as the range of x that the cluster's middle may take.
proc overlaps {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}
set places_by_row {}
set places {}
dict for {index pieces} $pieces_by_row {
  if {![dict exists $pieces_by_row [expr {$index - 1}]] || ![dict exists $pieces_by_row [expr {$index + 1}]]} {
    continue
  }
  set common [overlaps [dict get $pieces_by_row [expr {$index - 1}]] $pieces]
  set common [overlaps $common [dict get $pieces_by_row [expr {$index + 1}]]]
  set y [expr {[dict get $row_bottoms $index] + $row_height / 2.0}]
  foreach range $common {
    lassign $range x0 x1
    if {$x1 - $x0 >= 2 * $half_width} {
      set place [list [expr {$x0 + $half_width}] [expr {$x1 - $half_width}] $y $index]
      dict lappend places_by_row $index $place
      lappend places $place
    }
  }
}

# the place nearest a point: {x y middle_row} and how far it moved
proc snap {x y {candidates {}}} {
  if {$candidates eq {}} {
    set candidates $::places
  }
  set best {}
  set best_distance 1e30
  foreach place $candidates {
    lassign $place x0 x1 place_y index
    set place_x [expr {min(max($x, $x0), $x1)}]
    set moved [distance $x $y $place_x $place_y]
    if {$moved < $best_distance} {
      set best_distance $moved
      set best [list $place_x $place_y $index]
    }
  }
  return [list $best $best_distance]
}

# grid pitch
# The pitch is the smaller of two. One gives the share of spare cells that the level's settings
# ask for (spare_share of its cells now). The other keeps every point of an open square grid
# within spare_distance of a whole cluster, less spare_allowance for the cluster's own size and
# for legalization, which moves its cells.
set clusters_for_share [expr {int(ceil($spare_share * $cell_count / $cells_per_cluster))}]
set pitch_for_share [expr {sqrt($cell_area / max($clusters_for_share, 1))}]
set reach [expr {$spare_distance - $spare_allowance}]
set pitch_for_reach [expr {$reach * sqrt(2.0)}]
set pitch [expr {min($pitch_for_share, $pitch_for_reach)}]

# regular grid over the core, an equal step in each direction, as near the pitch as a whole
# number of steps comes, and never over the pitch for the reach
# A grid point over a macro, partition or halo moves to the nearest place within half a pitch,
# into a channel or beside the macro; a point that finds none, or lands within half a pitch of a
# cluster already laid, is dropped. Points in open rows come first, so they keep their places.
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set grid_columns [expr {max(1, round($core_width / $pitch), int(ceil($core_width / $pitch_for_reach)))}]
set grid_lines [expr {max(1, round($core_height / $pitch), int(ceil($core_height / $pitch_for_reach)))}]
set step_x [expr {$core_width / $grid_columns}]
set step_y [expr {$core_height / $grid_lines}]
set candidates {}
for {set line 0} {$line < $grid_lines} {incr line} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($line + 0.5) * $step_y}]
    lassign [snap $x $y] place moved
    if {$place ne {} && $moved <= $pitch / 2.0} {
      lappend candidates [list {*}$place $moved]
    }
  }
}
set anchors {}
foreach candidate [lsort -real -index 3 $candidates] {
  lassign $candidate x y index
  set near 0
  foreach anchor $anchors {
    if {[distance $x $y [lindex $anchor 0] [lindex $anchor 1]] < $pitch / 2.0} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend anchors [list $x $y $index grid]
  }
}
set grid_clusters [llength $anchors]

# gaps that the grid leaves
# Narrow channels between partitions and the rows between macros hold few grid points. Points
# sampled over every fourth row, 2 um apart, are measured to their nearest cluster; while one is
# beyond reach, a cluster goes to the place within reach of it that brings the most of the
# others within reach.
set samples {}
dict for {index pieces} $pieces_by_row {
  if {$index % 4 != 0} {
    continue
  }
  set y [expr {[dict get $row_bottoms $index] + $row_height / 2.0}]
  foreach piece $pieces {
    lassign $piece x0 x1
    for {set x $x0} {$x < $x1} {set x [expr {$x + 2.0}]} {
      lappend samples [list $x $y $index]
    }
    lappend samples [list $x1 $y $index]
  }
}
proc uncovered_samples {} {
  set uncovered {}
  foreach sample $::samples {
    lassign $sample x y
    set nearest 1e30
    foreach anchor $::anchors {
      set nearest [expr {min($nearest, [distance $x $y [lindex $anchor 0] [lindex $anchor 1]])}]
    }
    if {$nearest > $::reach} {
      lappend uncovered [list $x $y $nearest]
    }
  }
  return [lsort -real -decreasing -index 2 $uncovered]
}
set uncovered [uncovered_samples]
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] worst_x worst_y
  set best {}
  set best_count -1
  dict for {index row_places} $places_by_row {
    set place_y [lindex $row_places 0 2]
    if {abs($place_y - $worst_y) > $reach} {
      continue
    }
    foreach place $row_places {
      lassign $place x0 x1
      for {set x $x0} {$x <= $x1 + 1e-6} {set x [expr {$x + 2.0}]} {
        if {[distance $x $place_y $worst_x $worst_y] > $reach} {
          continue
        }
        set count 0
        foreach open $uncovered {
          if {[distance $x $place_y [lindex $open 0] [lindex $open 1]] <= $reach} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best_count $count
          set best [list $x $place_y $index]
        }
      }
    }
  }
  if {$best eq {}} {
    error [format "spares: no place for a cluster within %.1f um of %.1f %.1f" $reach $worst_x $worst_y]
  }
  lappend anchors [list {*}$best gap]
  set uncovered [uncovered_samples]
}
set gap_clusters [expr {[llength $anchors] - $grid_clusters}]

# regions of the top's units
# A cell outside a region's group may not sit inside the region, so a cluster whose middle lies
# in a region joins its group.
proc region_group {x y} {
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [microns [$box xMin]] && $x <= [microns [$box xMax]] \
            && $y >= [microns [$box yMin]] && $y <= [microns [$box yMax]]} {
        return $group
      }
    }
  }
  return "NULL"
}

# the level's clock and scan enable
# The flop takes the first clock of the level's chains at its port's net, where the tree builder
# finds it as a sink and gives it a nearby leaf.
set clock_name [lindex $scan_chains 0]
set clock_port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_en_net eq "NULL"} {
  error "spares: no net on $clock_port or scan_en"
}

# row orientation by index, so each cell sits the way its row runs
set row_orients {}
foreach row [$block getRows] {
  set index [expr {int(round(([microns [[$row getBBox] yMin]] - $core_y0) / $row_height))}]
  dict set row_orients $index [$row getOrient]
}

# clusters, numbered from the south-west line by line
# Gates and ties are set dont_touch, so no repair sizes, removes or merges them. The flop stays
# free: the tree builder stops on a dont_touch sink (ODB-0370).
set anchors [lsort -real -index 0 $anchors]
set anchors [lsort -real -index 1 $anchors]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_insts {}
set cluster_lines {}
set cluster 0
foreach anchor $anchors {
  lassign $anchor x y middle_row origin
  set group [region_group $x $y]
  set tie_net [odb::dbNet_create $block spare_${cluster}_low]
  set row_index [expr {$middle_row - 1}]
  foreach cells $cluster_rows {
    set width 0
    dict for {kind master_name} $cells {
      incr width [[$db findMaster $master_name] getWidth]
    }
    set left [expr {round(($x * $dbu - $width / 2.0) / $site_width) * $site_width}]
    set bottom [expr {round([dict get $row_bottoms $row_index] * $dbu)}]
    dict for {kind master_name} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
      $inst setOrient [dict get $row_orients $row_index]
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      incr left [$master getWidth]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      switch $kind {
        tielo {
          [$inst findITerm L] connect $tie_net
          $inst setDoNotTouch 1
        }
        tiehi {
          $inst setDoNotTouch 1
        }
        flop {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SI] connect $tie_net
          [$inst findITerm SE] connect $scan_en_net
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
              [$inst findITerm [$mterm getName]] connect $tie_net
            }
          }
          $inst setDoNotTouch 1
        }
      }
      lappend spare_insts $inst
    }
    incr row_index
  }
  set region_name [expr {$group eq "NULL" ? "-" : [$group getName]}]
  lappend cluster_lines [format "cluster %3d  %-4s  at %8.3f %8.3f um  region %s" $cluster $origin $x $y $region_name]
  incr cluster
}

# reach from each logic cell to its nearest whole cluster, as laid before legalization
# A cluster's farthest cell lies within its radius of its middle, so clusters whose middle is
# further than the best so far plus that radius are passed over.
set cluster_members {}
foreach inst $spare_insts {
  regexp {^spare_(\d+)_} [$inst getName] -> index
  dict lappend cluster_members $index [center $inst]
}
set cluster_shapes {}
dict for {index members} $cluster_members {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set radius 0.0
  foreach member $members {
    set radius [expr {max($radius, [distance $middle_x $middle_y {*}$member])}]
  }
  lappend cluster_shapes [list $middle_x $middle_y $radius $members]
}
# Timing-driven global placement leaves some new buffers over partitions and macros until
# legalization; they are counted, not measured.
proc on_rows {x y} {
  set index [expr {int(floor(($y - $::core_y0) / $::row_height))}]
  if {![dict exists $::pieces_by_row $index]} {
    return 0
  }
  foreach piece [dict get $::pieces_by_row $index] {
    if {$x >= [lindex $piece 0] && $x <= [lindex $piece 1]} {
      return 1
    }
  }
  return 0
}
set worst 0.0
set worst_cell {}
set off_rows 0
foreach cell $logic_cells {
  lassign $cell cell_x cell_y
  if {![on_rows $cell_x $cell_y]} {
    incr off_rows
    continue
  }
  set nearest 1e30
  foreach shape $cluster_shapes {
    lassign $shape middle_x middle_y radius members
    if {[distance $cell_x $cell_y $middle_x $middle_y] - $radius >= $nearest} {
      continue
    }
    set farthest 0.0
    foreach member $members {
      set farthest [expr {max($farthest, [distance $cell_x $cell_y {*}$member])}]
    }
    set nearest [expr {min($nearest, $farthest)}]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $cell
  }
}

# report
set spare_count [llength $spare_insts]
set level_cells [expr {$cell_count + $spare_count}]
set share [expr {100.0 * $spare_count / $level_cells}]
set report {}
lappend report "spare clusters of $level, laid after global placement"
lappend report [format "standard-cell area %.1f um2, logic cells %d" $cell_area $cell_count]
lappend report [format "grid pitch %.2f um (%.2f for the share, %.2f for the reach), step %.2f by %.2f um, %d columns by %d lines" \
  $pitch $pitch_for_share $pitch_for_reach $step_x $step_y $grid_columns $grid_lines]
lappend report "clusters [llength $anchors]: $grid_clusters on the grid, $gap_clusters in gaps of the grid"
lappend report "cells by type:"
foreach cells $cluster_rows {
  dict for {kind master_name} $cells {
    lappend report [format "  %-6s %-22s %d" $kind $master_name [llength $anchors]]
  }
}
lappend report [format "spare cells %d, %.2f%% of the level's %d cells" $spare_count $share $level_cells]
lappend report [format "largest distance from a logic cell to a whole cluster %.2f um, at %.2f %.2f um (limit %.1f um)" \
  $worst {*}$worst_cell $spare_distance]
lappend report "logic cells off the rows until legalization, not measured: $off_rows"
lappend report {*}$cluster_lines
set cell_list [open $results/reports/spare_cells.txt w]
foreach inst $spare_insts {
  puts $cell_list "[$inst getName] [[$inst getMaster] getName]"
}
close $cell_list
set report_file [open $results/reports/spares.txt w]
puts $report_file [join $report \n]
close $report_file
puts [join $report \n]

if {$worst > $spare_distance} {
  error [format "spares: a logic cell is %.2f um from its nearest cluster, over %.1f um" $worst $spare_distance]
}

global_connect
write_db $results/spares.odb
write_def $results/spares.def
