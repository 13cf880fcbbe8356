# Readers of the ports as the final DEF and the netlist give them, shared by the view checks.
# A line that the reader cannot place stops it, so a check never passes on a part it skipped.

# def_pins FILE: dict with die {left bottom right top} in um, and pins NAME {direction use layer
# {left bottom right top}} in um
proc def_pins {file} {
  set handle [open $file]
  set units 0
  set die {}
  set pins {}
  set in_pins 0
  set name ""
  while {[gets $handle line] >= 0} {
    set text [string trim $line]
    if {!$in_pins} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
        continue
      }
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
      }
      if {[regexp {^PINS (\d+) ;} $text -> count]} {
        set in_pins 1
      }
      continue
    }
    if {$text eq "END PINS"} {
      break
    }
    if {[regexp {^- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+) \+ USE (\S+)} $text -> name direction use]} {
      dict set pins $name [list [string tolower $direction] [string tolower $use] {} {}]
      set shape {}
      continue
    }
    if {$name eq ""} {
      close $handle
      error "def_pins: $file: line before the first pin: $text"
    }
    if {[dict get $pins $name] ne "" && [lindex [dict get $pins $name] 1] in {power ground}} {
      continue
    }
    if {$text eq "+ PORT"} {
      continue
    }
    if {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $text -> layer x0 y0 x1 y1]} {
      if {[lindex [dict get $pins $name] 2] ne ""} {
        close $handle
        error "def_pins: $file: $name has more than one shape"
      }
      set shape [list $layer $x0 $y0 $x1 $y1]
      continue
    }
    if {[regexp {^\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $text -> status x y orient]} {
      if {$orient ne "N" || $shape eq ""} {
        close $handle
        error "def_pins: $file: $name: cannot place a shape in orientation $orient"
      }
      lassign $shape layer x0 y0 x1 y1
      set rect [list [expr {($x + $x0) / double($units)}] [expr {($y + $y0) / double($units)}] \
        [expr {($x + $x1) / double($units)}] [expr {($y + $y1) / double($units)}]]
      dict set pins $name [lreplace [dict get $pins $name] 2 3 $layer $rect]
      continue
    }
    close $handle
    error "def_pins: $file: line not understood: $text"
  }
  close $handle
  if {$units == 0 || $die eq "" || [dict size $pins] == 0} {
    error "def_pins: $file: no units, die area or pins"
  }
  if {[dict size $pins] != $count} {
    error "def_pins: $file: [dict size $pins] pins read, the section names $count"
  }
  dict for {pin entry} $pins {
    if {[lindex $entry 1] eq "signal" && [lindex $entry 3] eq ""} {
      error "def_pins: $file: $pin has no placed shape"
    }
  }
  set die_um [lmap value $die {expr {$value / double($units)}}]
  return [dict create die $die_um pins $pins]
}

# netlist_ports FILE MODULE: dict NAME direction, one entry a bit
proc netlist_ports {file module} {
  set handle [open $file]
  set ports {}
  set inside 0
  while {[gets $handle line] >= 0} {
    set text [string trim $line]
    if {!$inside} {
      if {[regexp "^module $module\\M" $text]} {
        set inside 1
      }
      continue
    }
    if {$text eq "endmodule"} {
      break
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;$} $text -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
      continue
    }
    if {[regexp {^(input|output|inout)\M} $text]} {
      close $handle
      error "netlist_ports: $file: declaration not understood: $text"
    }
  }
  close $handle
  if {!$inside || [dict size $ports] == 0} {
    error "netlist_ports: $file: no ports of module $module"
  }
  return $ports
}

# compare_ports LABEL EXPECTED ACTUAL: mismatches of two dicts NAME direction, as lines
proc compare_ports {label expected actual} {
  set misses {}
  dict for {name direction} $expected {
    if {![dict exists $actual $name]} {
      lappend misses "$label lacks $name"
    } elseif {[dict get $actual $name] ne $direction} {
      lappend misses "$label has $name as [dict get $actual $name], not $direction"
    }
  }
  dict for {name direction} $actual {
    if {![dict exists $expected $name]} {
      lappend misses "$label has $name, which is no port"
    }
  }
  return $misses
}

# report_view VIEW MISSES PASS_TEXT: one line for the view; returns 1 on a miss
proc report_view {view misses pass_text} {
  if {[llength $misses] == 0} {
    puts "$view: pass: $pass_text"
    return 0
  }
  set count [llength $misses]
  puts "$view: MISS: $count [expr {$count == 1 ? "mismatch" : "mismatches"}], first: [lindex $misses 0]"
  return 1
}
