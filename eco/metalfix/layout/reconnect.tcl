source eco/metalfix/layout/setup.tcl
set changes $::env(CHANGES)

read_db $base_dir/final.odb
load_block

# router check of the base
file mkdir $results/reports
check_routing $results/reports/base_drc.rpt

set touched {}
set spares_used {}
set reconnections {}

# spare ties
# A spare whose pin the held wiring shuts in was listed by the route stage and is passed over.
set spare_tie_pattern spare_*
set excluded_spares {}
if {[file exists $results/excluded_spares.txt]} {
  set excluded_spares [read_names $results/excluded_spares.txt]
}
set tie_masters {tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R}
set tie_pins {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H}

proc find_pin {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "metal fix: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal fix: $inst_name has no pin $pin_name"
  }
  return $iterm
}

proc mark_touched {net} {
  if {$net ne "NULL" && [$net getName] ni $::touched} {
    lappend ::touched [$net getName]
  }
}

# dont_touch of the kept and spare cells is lifted for the move alone
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {$old ne "NULL" && [$old getName] eq [$net getName]} {
    error "metal fix: $name is already on [$net getName]"
  }
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  mark_touched $old
  mark_touched $net
  set old_name [expr {$old eq "NULL" ? "(open)" : [$old getName]}]
  lappend ::reconnections "$name: $old_name -> [$net getName]"
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the tie of the given kind nearest to a point, the excluded instances aside
proc nearest_tie {kind x y {excluded {}}} {
  set master [dict get $::tie_masters $kind]
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $::spare_tie_pattern [$inst getName]]} {
      continue
    }
    if {[$inst getName] in $excluded || [$inst getName] in $::excluded_spares} {
      continue
    }
    lassign [center_of $inst] tie_x tie_y
    set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal fix: no $kind matching $::spare_tie_pattern"
  }
  set distance_um [format %.1f [expr {double($best_distance) / $::dbu}]]
  dict set ::spares_used [$best getName] [list $kind $distance_um]
  return $best
}

# a spare tie's output net; an open output gets a net of its own name
proc tie_net {tie} {
  set pin_name [dict get $::tie_pins [[$tie getMaster] getName]]
  set iterm [$tie findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$tie getName]_$pin_name"]
    set held [$tie isDoNotTouch]
    $tie setDoNotTouch 0
    $iterm connect $net
    $tie setDoNotTouch $held
    mark_touched $net
  }
  return $net
}

# the pin moves to the net of another pin
proc connect_to_pin {inst_name pin_name other_inst other_pin} {
  set net [[find_pin $other_inst $other_pin] getNet]
  if {$net eq "NULL"} {
    error "metal fix: $other_inst/$other_pin is open"
  }
  move_pin [find_pin $inst_name $pin_name] $net
}

# a pin of the base must sit on the net of another before it moves
proc expect_same_net {inst_name pin_name other_inst other_pin} {
  set net [[find_pin $inst_name $pin_name] getNet]
  set other [[find_pin $other_inst $other_pin] getNet]
  if {$net eq "NULL" || $net ne $other} {
    error "metal fix: $inst_name/$pin_name is not on the net of $other_inst/$other_pin in the base"
  }
}

# the pin moves to the nearest spare tie of the kind
proc connect_to_spare_tie {inst_name pin_name kind} {
  set iterm [find_pin $inst_name $pin_name]
  lassign [center_of [$iterm getInst]] x y
  move_pin $iterm [tie_net [nearest_tie $kind $x $y]]
}

# every load of a driver's net moves to the spare tie of the kind nearest to the loads
proc move_loads_to_spare_tie {inst_name pin_name kind} {
  set driver [find_pin $inst_name $pin_name]
  set net [$driver getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    error "metal fix: $inst_name/$pin_name drives no net of loads alone"
  }
  set loads {}
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
      lassign [center_of [$iterm getInst]] load_x load_y
      incr x $load_x
      incr y $load_y
    }
  }
  if {[llength $loads] == 0} {
    error "metal fix: $inst_name/$pin_name has no load"
  }
  set count [llength $loads]
  set tie [nearest_tie $kind [expr {$x / $count}] [expr {$y / $count}] [list [[$driver getInst] getName]]]
  set tie_net [tie_net $tie]
  foreach iterm $loads {
    move_pin $iterm $tie_net
  }
}

source $changes

# wires of the touched nets
# Only these nets are routed again, so a net that lost a pin loses its old wire too.
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

file mkdir $results/reports
set file [open $results/touched_nets.txt w]
puts $file [join [lsort $touched] \n]
close $file

set file [open $results/reports/reconnections.txt w]
puts $file "# reconnections of $changes on $base_dir/final.odb"
puts $file [join $reconnections \n]
close $file

# spares used, by type, with the distance from the loads they serve
set file [open $results/reports/spares_used.txt w]
set by_kind {}
dict for {name entry} $spares_used {
  lassign $entry kind distance
  dict lappend by_kind $kind $name
  puts $file "spare $kind $name ${distance}_um"
}
foreach kind {inv buf nand2 nor2 and2 or2 xor2 aoi22 oai22 ao22 tiehi tielo flop} {
  set count [expr {[dict exists $by_kind $kind] ? [llength [dict get $by_kind $kind]] : 0}]
  puts $file "spares_used $kind $count"
}
puts $file "spares_used total [dict size $spares_used]"
close $file

puts "reconnections: [llength $reconnections], nets touched: [llength $touched], spares used: [dict size $spares_used]"
write_db $results/patched.odb
write_def $results/patched.def
