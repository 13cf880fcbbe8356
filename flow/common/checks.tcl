# constraints that match nothing
# The timer only warns where a name in the constraints finds no port, pin, net, cell or clock,
# and an exception with an empty list then does nothing. Each file is read again with its
# messages caught, and any such warning stops the stage.
proc check_constraints_match {files} {
  set misses {}
  foreach file $files {
    with_output_to_variable messages {read_sdc $file}
    foreach line [split $messages \n] {
      if {[regexp {\[WARNING STA-[0-9]+\] .* not found} $line] || [regexp {STA-0471} $line]} {
        lappend misses "$file: $line"
      }
    }
  }
  if {[llength $misses] > 0} {
    puts [join $misses \n]
    error "constraints: [llength $misses] names match nothing"
  }
  puts "constraints: every name matches, [llength $files] files"
}

# supply pins
# Only the power grid stage checks the grid itself; this holds every cell, macro and partition
# to a net of its own kind on each of its supply pins.
proc check_supplies_connected {} {
  set misses {}
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] has no net"
      } elseif {[$net getSigType] ne $kind} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $kind net"
      }
    }
  }
  if {[llength $misses] > 0} {
    puts [join [lrange $misses 0 19] \n]
    error "supplies: [llength $misses] of $pins supply pins unconnected"
  }
  puts "supplies: $pins supply pins on their nets"
}

# macros and partitions
# Each must lie inside the die, be fixed, sit on the manufacturing grid and overlap no other
# fixed instance (macros, partitions and taps).
proc check_macros_legal {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set fixed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
    if {[$inst isFixed]} {
      lappend fixed $inst
    }
  }

  set misses {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
          || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend misses "$name is not inside the die"
    }
    if {![$macro isFixed]} {
      lappend misses "$name is not fixed ([$macro getPlacementStatus])"
    }
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$coordinate % $grid != 0} {
        lappend misses "$name is off the manufacturing grid"
        break
      }
    }
    foreach other $fixed {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend misses "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $misses] > 0} {
    puts [join $misses \n]
    error "macros: [llength $misses] faults in [llength $macros] macros"
  }
  puts "macros: [llength $macros] inside the die, fixed, on the grid and apart"
}
