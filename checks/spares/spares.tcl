source checks/floorplan/load.tcl

# The specification's spare clusters on a finished layout: every placed logic cell has a whole
# cluster within spare_distance (the flow's setting), every cluster has its 13 cells, and every
# spare flop is on a scan chain. Distances run between cell centres; a cluster is within reach
# of a cell when all of its cells are.
set kinds {
  flop  SDFHx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao22  AO22x1_ASAP7_75t_R
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {x0 y0 x1 y1} {
  return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}

# spare cells by cluster, and the logic cells
set members {}
set logic_cells {}
set level_cells 0
set spare_cells 0
set wrong_masters {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[is_block $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  incr level_cells
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> cluster kind]} {
    incr spare_cells
    if {![dict exists $kinds $kind] || [dict get $kinds $kind] ne $master_name} {
      lappend wrong_masters "[$inst getName] is $master_name"
      continue
    }
    dict set members $cluster $kind [center $inst]
    continue
  }
  if {[$inst isPlaced]} {
    lappend logic_cells [list [$inst getName] {*}[center $inst]]
  }
}
figure "spare cells of another master" [llength $wrong_masters] "= 0" [expr {[llength $wrong_masters] == 0}]
foreach line [lrange $wrong_masters 0 9] {
  puts "MISS  $line"
}

# every cluster whole, numbered from 0 without a gap
set highest -1
foreach cluster [dict keys $members] {
  set highest [expr {max($highest, $cluster)}]
}
set whole {}
set broken 0
for {set cluster 0} {$cluster <= $highest} {incr cluster} {
  set found {}
  if {[dict exists $members $cluster]} {
    set found [dict get $members $cluster]
  }
  set missing {}
  foreach kind [dict keys $kinds] {
    if {![dict exists $found $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing] > 0} {
    puts "MISS  cluster $cluster has [dict size $found] of [dict size $kinds] cells, without [join $missing {, }]"
    incr broken
  } else {
    dict set whole $cluster [dict values $found]
  }
}
figure "clusters" [dict size $whole] "> 0" [expr {[dict size $whole] > 0}]
figure "clusters not whole" $broken "= 0" [expr {$broken == 0}]
# the share is the plan's aim, not a limit, so it is shown and not judged
puts [format "%-5s %-48s %-14s %s" info "spare cells, share of the level's $level_cells" \
  [format "%d, %.2f%%" $spare_cells [expr {100.0 * $spare_cells / max($level_cells, 1)}]] "about 1 to 2%"]

# reach from every placed logic cell to its nearest whole cluster
# A cluster's cells lie within its radius of its middle, so clusters whose middle is further than
# the best so far plus that radius are passed over.
set shapes {}
dict for {cluster cells} $whole {
  set xs [lmap cell $cells {lindex $cell 0}]
  set ys [lmap cell $cells {lindex $cell 1}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set radius 0.0
  foreach cell $cells {
    set radius [expr {max($radius, [distance $middle_x $middle_y {*}$cell])}]
  }
  lappend shapes [list $middle_x $middle_y $radius $cells]
}
set widest 0.0
foreach shape $shapes {
  set widest [expr {max($widest, [lindex $shape 2])}]
}
puts [format "%-5s %-48s %s" info "largest cluster radius" [format "%.2f um" $widest]]
set worst 0.0
set far {}
foreach logic_cell $logic_cells {
  lassign $logic_cell name cell_x cell_y
  set nearest 1e30
  foreach shape $shapes {
    lassign $shape middle_x middle_y radius cells
    if {[distance $cell_x $cell_y $middle_x $middle_y] - $radius >= $nearest} {
      continue
    }
    set farthest 0.0
    foreach cell $cells {
      set farthest [expr {max($farthest, [distance $cell_x $cell_y {*}$cell])}]
    }
    set nearest [expr {min($nearest, $farthest)}]
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $spare_distance} {
    lappend far [list $name $cell_x $cell_y $nearest]
  }
}
figure "placed logic cells" [llength $logic_cells] "> 0" [expr {[llength $logic_cells] > 0}]
figure "largest distance to a whole cluster" [format "%.2f um" $worst] "<= $spare_distance um" \
  [expr {[llength $logic_cells] > 0 && $worst <= $spare_distance}]
figure "logic cells beyond reach" [llength $far] "= 0" [expr {[llength $far] == 0}]
foreach entry [lrange [lsort -real -decreasing -index 3 $far] 0 9] {
  lassign $entry name x y nearest
  puts [format "MISS  %s at %.2f %.2f um: nearest whole cluster %.2f um" $name $x $y $nearest]
}

# spare flops on the chains
# Each chain is followed from its scan_in port through SI and QN pins, and through the
# repeaters that repair may have put on the way, to its scan_out port.
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc next_flop {net {depth 0}} {
  if {$net eq "NULL" || $depth > 32} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set output [output_iterm $inst]
      if {$output ne "NULL"} {
        set flop [next_flop [$output getNet] [expr {$depth + 1}]]
        if {$flop ne "NULL"} {
          return $flop
        }
      }
    }
  }
  return "NULL"
}

set on_chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set flop [next_flop [$bterm getNet]]
  while {$flop ne "NULL" && ![dict exists $on_chains [$flop getName]]} {
    dict set on_chains [$flop getName] 1
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
}
set spare_flops 0
set off_chains 0
foreach cluster [dict keys $members] {
  if {![dict exists $members $cluster flop]} {
    continue
  }
  incr spare_flops
  if {![dict exists $on_chains spare_${cluster}_flop]} {
    puts "MISS  spare_${cluster}_flop is on no scan chain"
    incr off_chains
  }
}
figure "spare flops on no chain, of $spare_flops" $off_chains "= 0" [expr {$spare_flops > 0 && $off_chains == 0}]
finish
