source flow/common/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

proc tie_low_driver {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Synthesis drives each scan output from a tie cell through a buffer. Once the port is stitched,
# that buffer still drives a net of the port's name, which a netlist reads as a second driver of
# the port, so dead drivers are removed back to their inputs.
proc remove_dead_drivers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$used} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain counts from the package
set package_file [open rtl/hitbuf_pkg.sv]
set package [read $package_file]
close $package_file

# order by location
# Each clock's flops are cut into as many columns as it has chains, by x. Inside a column the
# chain runs in bands of eight rows, left to right and back, so each step is a short hop.
set band_height [expr {8 * 270}]
set chain 0
set report {}
foreach {clock count_name} $scan_chains {
  regexp "localparam int $count_name = (\\d+);" $package -> count
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[center $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set per_chain [expr {([llength $flops] + $count - 1) / $count}]
  if {$per_chain > $scan_chain_limit} {
    error "$clock needs $per_chain flops a chain, over the limit of $scan_chain_limit"
  }

  for {set column 0} {$column < $count} {incr column} {
    set members [lrange $flops [expr {$column * $per_chain}] [expr {($column + 1) * $per_chain - 1}]]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $along]
    }
    # lsort is stable, so the band, sorted last, is the major key
    set by_position [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
    set ordered [lmap entry $by_position {lindex $entry 0}]

    # A chain may not end on a synchronizer's first stage, which would then drive a port. Nor may
    # it start or end on a spare flop: a port buffer goes in at the flop's pin, which a dont_touch
    # flop refuses (RSZ-3003). The nearest flop along the chain that may take the end moves there.
    set names [lmap inst $ordered {$inst getName}]
    set first [lsearch -not -glob $names spare_*]
    if {$first > 0} {
      set ordered [linsert [lreplace $ordered $first $first] 0 [lindex $ordered $first]]
      set names [linsert [lreplace $names $first $first] 0 [lindex $names $first]]
    }
    for {set last [expr {[llength $names] - 1}]} {$last > 0} {incr last -1} {
      set name [lindex $names $last]
      if {![string match spare_* $name] && ![string match *stage1* $name]} {
        break
      }
    }
    if {$last > 0 && $last < [llength $ordered] - 1} {
      set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    }

    # stitch
    set source_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "scan_in_$chain"]
      [$block findBTerm "scan_in\[$chain\]"] connect $source_net
    }
    foreach inst $ordered {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source_net
      set source_net [output_net $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source_net
    remove_dead_drivers $old_net

    lappend report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain $clock [llength $ordered] \
      [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    incr chain
  }
}

# scan enable
# Scan flops and the clock gates that synthesis inferred had SE tied low; the RTL's gates already
# have it on scan_en.
set enables 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDFH* $master_name] && ![string match ICG* $master_name]} {
    continue
  }
  set se [$inst findITerm SE]
  if {[tie_low_driver [$se getNet]]} {
    $se disconnect
    $se connect $scan_en_net
    incr enables
  }
}
lappend report "scan enable: $enables pins joined to scan_en"

# tie cells that drive nothing now
# Kept and spare ties are dont_touch and stay: a spare TIEHI drives nothing until a metal fix
# uses it.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# spare flops
# Once stitched, each spare flop is set dont_touch, so that repair buffers its scan hop rather
# than sizing the flop: at the top, repair at placement had sized 34 of 45 spare flops up to
# SDFHx2 and SDFHx4 on their long hops between channels. The tree stage frees them while the tree
# is built, since the tree builder stops on a dont_touch sink (ODB-0370).
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_*_flop [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
lappend report "spare flops: $spare_flops set dont_touch once stitched"

set report_file [open $results/reports/scan_chains.txt w]
puts $report_file [join $report \n]
close $report_file
puts [join $report \n]

global_connect
write_db $results/scan_stitch.odb
write_def $results/scan_stitch.def
